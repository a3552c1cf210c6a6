// ---------------------------------------------------------------------------
// dpc_correct.v  Offset subtract, gain multiply and band A end register
// ---------------------------------------------------------------------------

module dpc_correct (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        in_valid,
    input  wire [15:0] in_data,
    input  wire [10:0] in_index,
    input  wire [1:0]  in_type,
    input  wire        in_first,
    input  wire        in_last,
    input  wire        in_error,
    input  wire [63:0] coef_word,

    output reg  [20:0] difference,
    output reg  [15:0] gain,

    output reg         round_valid,
    output reg  [10:0] round_index,
    output reg         round_last,
    output reg         round_error,
    output reg  [15:0] corrected,
    output wire [15:0] corrected_next,

    output reg         xa_valid,
    output reg         xa_first,
    output reg         xa_last,
    output reg         xa_error,
    output reg  [10:0] xa_index,
    output reg  [1:0]  xa_type,
    output reg  [15:0] xa_data,
    output reg         xa_flag
);

    // rnd(d g, 18) is formed by adding 2^17 inside the multiplier
    localparam [36:0] ROUND_HALF = 37'h0_0002_0000;

    // -----------------------------------------------------------------------
    // Offset subtract (E+1)
    // -----------------------------------------------------------------------

    reg         subtract_valid;
    reg         subtract_first;
    reg         subtract_last;
    reg         subtract_error;
    reg  [10:0] subtract_index;
    reg  [1:0]  subtract_type;
    reg         subtract_flag;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            subtract_valid <= 1'b0;
            subtract_first <= 1'b0;
            subtract_last  <= 1'b0;
            subtract_error <= 1'b0;
        end else begin
            subtract_valid <= in_valid;
            subtract_first <= in_first;
            subtract_last  <= in_last;
            subtract_error <= in_error;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            subtract_index <= 11'd0;
            subtract_type  <= 2'd0;
        end else if (in_valid | in_error) begin
            subtract_index <= in_index;
            subtract_type  <= in_type;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            difference    <= 21'd0;
            gain          <= 16'd0;
            subtract_flag <= 1'b0;
        end else if (in_valid) begin
            difference    <= {1'b0, in_data, 4'd0} - {1'b0, coef_word[35:16]};
            gain          <= coef_word[15:0];
            subtract_flag <= coef_word[63];
        end
    end

    // -----------------------------------------------------------------------
    // Multiply (E+2, E+3)
    // -----------------------------------------------------------------------

    wire [19:0] clamped = difference[20] ? 20'd0 : difference[19:0];
    wire [36:0] product;

    dpc_multiplier #(
        .A_WIDTH        (20),
        .B_WIDTH        (16),
        .SIGN_MAGNITUDE (0)
    ) u_multiplier (
        .clk     (clk),
        .reset_n (reset_n),
        .enable  (1'b1),
        .a       (clamped),
        .b       (gain),
        .addend  (ROUND_HALF),
        .product (product)
    );

    reg         multiply_valid;
    reg         multiply_first;
    reg         multiply_last;
    reg         multiply_error;
    reg  [10:0] multiply_index;
    reg  [1:0]  multiply_type;
    reg         multiply_flag;
    reg         product_valid;
    reg         product_first;
    reg         product_last;
    reg         product_error;
    reg  [10:0] product_index;
    reg  [1:0]  product_type;
    reg         product_flag;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last  <= 1'b0;
            multiply_error <= 1'b0;
            multiply_index <= 11'd0;
            multiply_type  <= 2'd0;
            multiply_flag  <= 1'b0;
            product_valid  <= 1'b0;
            product_first  <= 1'b0;
            product_last   <= 1'b0;
            product_error  <= 1'b0;
            product_index  <= 11'd0;
            product_type   <= 2'd0;
            product_flag   <= 1'b0;
        end else begin
            multiply_valid <= subtract_valid;
            multiply_first <= subtract_first;
            multiply_last  <= subtract_last;
            multiply_error <= subtract_error;
            multiply_index <= subtract_index;
            multiply_type  <= subtract_type;
            multiply_flag  <= subtract_flag;
            product_valid  <= multiply_valid;
            product_first  <= multiply_first;
            product_last   <= multiply_last;
            product_error  <= multiply_error;
            product_index  <= multiply_index;
            product_type   <= multiply_type;
            product_flag   <= multiply_flag;
        end
    end

    // -----------------------------------------------------------------------
    // Round and saturate (E+4)
    // -----------------------------------------------------------------------

    reg         round_first;
    reg  [1:0]  round_type;
    reg         round_flag;

    assign corrected_next = (product[36:34] != 3'd0) ? 16'hFFFF : product[33:18];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            round_valid <= 1'b0;
            round_first <= 1'b0;
            round_last  <= 1'b0;
            round_error <= 1'b0;
            round_index <= 11'd0;
            round_type  <= 2'd0;
            round_flag  <= 1'b0;
        end else begin
            round_valid <= product_valid;
            round_first <= product_first;
            round_last  <= product_last;
            round_error <= product_error;
            round_index <= product_index;
            round_type  <= product_type;
            round_flag  <= product_flag;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            corrected <= 16'd0;
        end else if (product_valid) begin
            corrected <= corrected_next;
        end
    end

    // -----------------------------------------------------------------------
    // Band A end register (E+5)
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            xa_valid <= 1'b0;
            xa_first <= 1'b0;
            xa_last  <= 1'b0;
            xa_error <= 1'b0;
            xa_index <= 11'd0;
            xa_type  <= 2'd0;
            xa_data  <= 16'd0;
            xa_flag  <= 1'b0;
        end else begin
            xa_valid <= round_valid;
            xa_first <= round_first;
            xa_last  <= round_last;
            xa_error <= round_error;
            xa_index <= round_index;
            xa_type  <= round_type;
            xa_data  <= corrected;
            xa_flag  <= round_flag;
        end
    end

endmodule
