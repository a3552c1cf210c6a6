// ---------------------------------------------------------------------------
// dpc_update.v  Offset and gain averaging for the write-back
// ---------------------------------------------------------------------------

module dpc_update (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        in_first,
    input  wire [1:0]  in_type,
    input  wire [19:0] coef_offset,
    input  wire [20:0] difference,
    input  wire [15:0] gain,
    input  wire [15:0] xa_data,

    input  wire        control_offset,
    input  wire        control_gain,
    input  wire [3:0]  shadow_shift_offset,
    input  wire [3:0]  shadow_shift_gain,
    input  wire [15:0] shadow_target,

    output reg  [15:0] gain_new,
    output reg  [19:0] offset_new
);

    localparam [1:0] TYPE_DARK = 2'd0;
    localparam [1:0] TYPE_OPEN = 2'd1;

    // -----------------------------------------------------------------------
    // Line type
    // -----------------------------------------------------------------------

    reg line_dark;
    reg line_open;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            line_dark <= 1'b0;
            line_open <= 1'b0;
        end else if (in_first) begin
            line_dark <= (in_type == TYPE_DARK);
            line_open <= (in_type == TYPE_OPEN);
        end
    end

    wire offset_enable = line_dark & control_offset;
    wire gain_enable   = line_open & control_gain;

    // -----------------------------------------------------------------------
    // Offset update (E+2)
    // -----------------------------------------------------------------------

    // f' = f + rnd(16 x - f, k_o), with rnd(x, k) = (x >> k) + x[k-1]. The clamp to
    // [0, 2^20 - 1] is left out, because f' always lies between f and 16 x.
    reg         [19:0] offset_early;

    wire signed [20:0] offset_delta   = difference;
    wire signed [20:0] offset_step    = offset_delta >>> shadow_shift_offset;
    wire               offset_round   = (shadow_shift_offset != 4'd0)
                                      & difference[{1'b0, shadow_shift_offset} - 5'd1];
    wire        [19:0] offset_updated = offset_early + offset_step[19:0] + {19'd0, offset_round};

    // -----------------------------------------------------------------------
    // Offset and gain delay (E+1 to E+8)
    // -----------------------------------------------------------------------

    // Stage k of the delay lines holds the sample edited at E+k (k = 2 to 8).
    reg  [139:0] offset_delay;
    reg  [111:0] gain_delay;

    wire [19:0]  offset_late  = offset_delay[139:120];
    wire [15:0]  gain_operand = gain_delay[79:64];
    wire [15:0]  gain_late    = gain_delay[111:96];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            offset_early <= 20'd0;
            offset_delay <= 140'd0;
            gain_delay   <= 112'd0;
        end else begin
            offset_early <= coef_offset;
            offset_delay <= {offset_delay[119:0], (offset_enable ? offset_updated : offset_early)};
            gain_delay   <= {gain_delay[95:0], gain};
        end
    end

    // -----------------------------------------------------------------------
    // Gain error operands (E+6)
    // -----------------------------------------------------------------------

    // The product is formed from |t - y| and g, with the sign of t - y kept beside it.
    reg  [15:0] error_magnitude;
    reg         error_sign;

    wire        target_below = (xa_data > shadow_target);
    wire [15:0] target_error = target_below ? (xa_data - shadow_target) : (shadow_target - xa_data);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            error_magnitude <= 16'd0;
            error_sign      <= 1'b0;
        end else if (gain_enable) begin
            error_magnitude <= target_error;
            error_sign      <= target_below;
        end
    end

    // -----------------------------------------------------------------------
    // Gain error product (E+7, E+8)
    // -----------------------------------------------------------------------

    // rnd(-P, K) = -((P + 2^(K-1) - 1) >> K), so the addend carries the sign as a borrow.
    wire [32:0] gain_addend = (33'd1 << (5'd14 + {1'b0, shadow_shift_gain})) - {32'd0, error_sign};
    wire [33:0] gain_product;

    dpc_multiplier #(
        .A_WIDTH        (17),
        .B_WIDTH        (16),
        .SIGN_MAGNITUDE (1)
    ) u_multiplier (
        .clk     (clk),
        .reset_n (reset_n),
        .enable  (gain_enable),
        .a       ({error_sign, error_magnitude}),
        .b       (gain_operand),
        .addend  (gain_addend),
        .product (gain_product)
    );

    // -----------------------------------------------------------------------
    // Gain update (E+9)
    // -----------------------------------------------------------------------

    // g' = clamp(g + rnd(g (t - y), 15 + k_g), 0, 65535)
    wire [17:0] gain_step      = gain_product[32:15] >> shadow_shift_gain;
    wire [18:0] gain_raise     = {3'd0, gain_late} + {1'b0, gain_step};
    wire        gain_underflow = ({2'd0, gain_late} < gain_step);
    wire [15:0] gain_lower     = gain_late - gain_step[15:0];

    wire [15:0] gain_updated   = gain_product[33]
                               ? (gain_underflow ? 16'd0 : gain_lower)
                               : ((gain_raise[18:16] != 3'd0) ? 16'hFFFF : gain_raise[15:0]);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gain_new   <= 16'd0;
            offset_new <= 20'd0;
        end else begin
            gain_new   <= gain_enable ? gain_updated : gain_late;
            offset_new <= offset_late;
        end
    end

endmodule
