// ---------------------------------------------------------------------------
// dpc_stats.v  Residual statistics, flag judgement and write-back word
// ---------------------------------------------------------------------------

module dpc_stats (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        in_first,
    input  wire [1:0]  in_type,
    input  wire        in_error,
    input  wire [11:0] coef_mean,
    input  wire [14:0] coef_msq,
    input  wire        coef_flag,

    input  wire        round_valid,
    input  wire [10:0] round_index,
    input  wire        round_last,
    input  wire        round_error,
    input  wire [15:0] corrected,
    input  wire [15:0] corrected_next,
    input  wire [15:0] xa_data,

    input  wire [15:0] gain_new,
    input  wire [19:0] offset_new,

    input  wire        control_offset,
    input  wire        control_gain,
    input  wire        control_statistics,
    input  wire [3:0]  shadow_shift_stats,
    input  wire [7:0]  shadow_flag_on,
    input  wire [7:0]  shadow_flag_off,
    input  wire [14:0] shadow_flag_floor,
    input  wire [10:0] shadow_mean_limit,
    input  wire [7:0]  shadow_settle,

    output wire        wb_valid,
    output reg  [10:0] wb_index,
    output wire [63:0] wb_word,
    output wire        flags_judged,
    output wire        gate_upd_enable
);

    localparam [1:0] TYPE_DARK   = 2'd0;
    localparam [1:0] TYPE_OPEN   = 2'd1;
    localparam [1:0] TYPE_OBJECT = 2'd2;

    // -----------------------------------------------------------------------
    // Line state
    // -----------------------------------------------------------------------

    reg        line_dark;
    reg        line_open;
    reg        busy;
    reg        cut;
    reg        wb_pending;
    reg        wb_end;
    reg        wb_last;
    reg  [7:0] settle_count;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            line_dark    <= 1'b0;
            line_open    <= 1'b0;
        end else if (in_first) begin
            line_dark    <= (in_type == TYPE_DARK);
            line_open    <= (in_type == TYPE_OPEN);
        end
    end

    // The gate opens for the edge after in_first and closes after the last write-back.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else if (in_first) begin
            busy <= (in_type != TYPE_OBJECT);
        end else if (wb_end) begin
            busy <= 1'b0;
        end
    end

    assign gate_upd_enable = (in_first & (in_type != TYPE_OBJECT)) | busy;

    // A framing error stops every write request register edge from E(j)+1 on.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cut <= 1'b0;
        end else if (in_first) begin
            cut <= 1'b0;
        end else if (in_error) begin
            cut <= 1'b1;
        end
    end

    wire write_cut = in_error | cut;

    // The shadow registers are loaded at E(0)+1, so the line's settings are taken at E(0)+2.
    reg  line_start;
    reg  statistics_enable;
    reg  write_enable;
    reg  judge_enable;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            line_start        <= 1'b0;
            statistics_enable <= 1'b0;
            write_enable      <= 1'b0;
            judge_enable      <= 1'b0;
        end else begin
            line_start <= in_first;
            if (line_start) begin
                statistics_enable <= line_open & control_statistics;
                write_enable      <= (line_dark & control_offset)
                                   | (line_open & (control_gain | control_statistics));
                judge_enable      <= line_open & control_statistics & flags_judged;
            end
        end
    end

    // Open-belt lines completed without a framing error. One whose copy of CONTROL.statistics was
    // clear restarts the count, because its statistics were not updated. statistics_enable still
    // holds that copy at E(2047) + 10, since the next line cannot start before E(2047) + 65.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            settle_count <= 8'd0;
        end else if (wb_end & wb_last & line_open) begin
            if (!statistics_enable) begin
                settle_count <= 8'd0;
            end else if (settle_count != 8'd255) begin
                settle_count <= settle_count + 8'd1;
            end
        end
    end

    assign flags_judged = (settle_count >= shadow_settle);

    // -----------------------------------------------------------------------
    // History delay (E+1 to E+4)
    // -----------------------------------------------------------------------

    // Stage k holds the mean, msq and flag read for the sample captured at E+k.
    reg  [47:0] mean_delay;
    reg  [59:0] msq_delay;
    reg  [3:0]  flag_delay;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mean_delay <= 48'd0;
            msq_delay  <= 60'd0;
            flag_delay <= 4'd0;
        end else begin
            mean_delay <= {mean_delay[35:0], coef_mean};
            msq_delay  <= {msq_delay[44:0], coef_msq};
            flag_delay <= {flag_delay[2:0], coef_flag};
        end
    end

    // -----------------------------------------------------------------------
    // Residual against the counted neighbours (E+5)
    // -----------------------------------------------------------------------

    reg         residual_valid;
    reg         residual_last;
    reg         residual_error;
    reg  [10:0] residual_index;
    reg  [11:0] residual;
    reg         residual_skip;
    reg  [11:0] residual_mean;
    reg  [14:0] residual_msq;
    reg         residual_flag;

    // y(s-1) is xa_data, y(s) is corrected and y(s+1) is corrected_next in this cycle.
    wire        left_counts   = (round_index[5:0] != 6'd0)  & ~residual_flag;
    wire        right_counts  = (round_index[5:0] != 6'd63) & ~flag_delay[2];

    // y - ((a + b + 1) >> 1) = (2 y - a - b) >> 1, which needs one carry-propagate adder only
    wire [17:0] pair_twice    = {1'b0, corrected, 1'b0} - {2'd0, xa_data} - {2'd0, corrected_next};
    wire [16:0] left_full     = {1'b0, corrected} - {1'b0, xa_data};
    wire [16:0] right_full    = {1'b0, corrected} - {1'b0, corrected_next};
    wire [16:0] residual_full = (left_counts & right_counts) ? pair_twice[17:1]
                              : left_counts                  ? left_full
                              : right_full;

    wire [11:0] residual_clamped = residual_full[16]
                                 ? ((residual_full[15:11] != 5'b11111) ? 12'h800 : residual_full[11:0])
                                 : ((residual_full[15:11] != 5'b00000) ? 12'h7FF : residual_full[11:0]);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            residual_valid <= 1'b0;
            residual_last  <= 1'b0;
            residual_error <= 1'b0;
            residual_index <= 11'd0;
            residual_skip  <= 1'b0;
            residual_mean  <= 12'd0;
            residual_msq   <= 15'd0;
            residual_flag  <= 1'b0;
        end else begin
            residual_valid <= round_valid;
            residual_last  <= round_last;
            residual_error <= round_error;
            residual_index <= round_index;
            residual_skip  <= ~left_counts & ~right_counts;
            residual_mean  <= mean_delay[47:36];
            residual_msq   <= msq_delay[59:45];
            residual_flag  <= flag_delay[3];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            residual <= 12'd0;
        end else if (statistics_enable) begin
            residual <= residual_clamped;
        end
    end

    // -----------------------------------------------------------------------
    // Mean update (E+6)
    // -----------------------------------------------------------------------

    // rnd(x, k) = (x >> k) + x[k-1], with the rounding bit as the carry into the sum. The new
    // mean lies between the old mean and r, and the new msq between the old msq and the square,
    // so neither needs the clamp of the formulas.
    wire signed [12:0] mean_delta   = {residual[11], residual} - {residual_mean[11], residual_mean};
    wire        [14:0] mean_wide    = {{2{mean_delta[12]}}, mean_delta};
    wire signed [12:0] mean_step    = mean_delta >>> shadow_shift_stats;
    wire               mean_round   = (shadow_shift_stats != 4'd0) & mean_wide[shadow_shift_stats - 4'd1];
    wire        [11:0] mean_updated = residual_mean + mean_step[11:0] + {11'd0, mean_round};

    reg         mean_valid;
    reg         mean_last;
    reg         mean_error;
    reg  [10:0] mean_index;
    reg         mean_skip;
    reg  [11:0] mean_value;
    reg  [14:0] mean_msq;
    reg         mean_flag;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mean_valid <= 1'b0;
            mean_last  <= 1'b0;
            mean_error <= 1'b0;
            mean_index <= 11'd0;
            mean_skip  <= 1'b0;
            mean_value <= 12'd0;
            mean_msq   <= 15'd0;
            mean_flag  <= 1'b0;
        end else begin
            mean_valid <= residual_valid;
            mean_last  <= residual_last;
            mean_error <= residual_error;
            mean_index <= residual_index;
            mean_skip  <= residual_skip;
            mean_value <= (statistics_enable & ~residual_skip) ? mean_updated : residual_mean;
            mean_msq   <= residual_msq;
            mean_flag  <= residual_flag;
        end
    end

    // -----------------------------------------------------------------------
    // Residual square (E+6, E+7)
    // -----------------------------------------------------------------------

    // The addend -128 (msq + s) makes the product (sq - msq) << 7, with s = 1 for |r| = 2048,
    // where the square 2^22 saturates to 32767 << 7. This takes a subtractor out of E+8.
    wire [11:0] residual_magnitude = residual[11] ? (12'd0 - residual) : residual;
    wire        full_scale         = (residual == 12'h800);
    wire [16:0] msq_negative       = ~{2'd0, residual_msq} + {16'd0, ~full_scale};
    wire [24:0] square_addend      = {msq_negative[16], msq_negative, 7'd0};
    wire [24:0] square;

    dpc_multiplier #(
        .A_WIDTH        (12),
        .B_WIDTH        (12),
        .SIGN_MAGNITUDE (0)
    ) u_multiplier (
        .clk     (clk),
        .reset_n (reset_n),
        .enable  (statistics_enable),
        .a       (residual_magnitude),
        .b       (residual_magnitude),
        .addend  (square_addend),
        .product (square)
    );

    reg         square_valid;
    reg         square_last;
    reg         square_error;
    reg  [10:0] square_index;
    reg         square_skip;
    reg  [11:0] square_mean;
    reg  [14:0] square_msq;
    reg         square_flag;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
            square_last  <= 1'b0;
            square_error <= 1'b0;
            square_index <= 11'd0;
            square_skip  <= 1'b0;
            square_mean  <= 12'd0;
            square_msq   <= 15'd0;
            square_flag  <= 1'b0;
        end else begin
            square_valid <= mean_valid;
            square_last  <= mean_last;
            square_error <= mean_error;
            square_index <= mean_index;
            square_skip  <= mean_skip;
            square_mean  <= mean_value;
            square_msq   <= mean_msq;
            square_flag  <= mean_flag;
        end
    end

    // -----------------------------------------------------------------------
    // Mean-square update (E+8)
    // -----------------------------------------------------------------------

    wire signed [15:0] msq_delta     = square[22:7];
    wire signed [15:0] msq_step      = msq_delta >>> shadow_shift_stats;
    wire               msq_round     = (shadow_shift_stats != 4'd0) & msq_delta[shadow_shift_stats - 4'd1];
    wire        [14:0] msq_updated   = square_msq + msq_step[14:0] + {14'd0, msq_round};

    reg         msq_valid;
    reg         msq_last;
    reg         msq_error;
    reg  [10:0] msq_index;
    reg         msq_skip;
    reg  [11:0] msq_mean;
    reg  [14:0] msq_value;
    reg         msq_flag;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            msq_valid <= 1'b0;
            msq_last  <= 1'b0;
            msq_error <= 1'b0;
            msq_index <= 11'd0;
            msq_skip  <= 1'b0;
            msq_mean  <= 12'd0;
            msq_value <= 15'd0;
            msq_flag  <= 1'b0;
        end else begin
            msq_valid <= square_valid;
            msq_last  <= square_last;
            msq_error <= square_error;
            msq_index <= square_index;
            msq_skip  <= square_skip;
            msq_mean  <= square_mean;
            msq_value <= (statistics_enable & ~square_skip) ? msq_updated : square_msq;
            msq_flag  <= square_flag;
        end
    end

    // -----------------------------------------------------------------------
    // Module averages and flag levels
    // -----------------------------------------------------------------------

    // The levels of a module row are computed from its average of the previous open-belt line
    // and take over at E+8 of the row's first sample, as its last sample reaches E+9.
    wire [32*15-1:0] averages;
    reg  [14:0]      average_next;
    reg  [18:0]      level_on_next;
    reg  [18:0]      level_on;
    reg  [18:0]      level_off;
    reg  [14:0]      row_average;
    reg  [20:0]      row_sum;

    wire        average_write = statistics_enable & wb_pending & (wb_index[5:0] == 6'd63) & ~write_cut;
    wire        row_start_5   = statistics_enable & residual_valid & (residual_index[5:0] == 6'd0);
    wire        row_start_6   = statistics_enable & mean_valid     & (mean_index[5:0]     == 6'd0);
    wire        row_start_7   = statistics_enable & square_valid   & (square_index[5:0]   == 6'd0);
    reg  [7:0]  level_factor;
    wire [22:0] level_product = average_next * level_factor;

    genvar row;

    generate
        for (row = 0; row < 32; row = row + 1) begin : module_row
            reg [14:0] average;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    average <= 15'd0;
                end else if (average_write & (wb_index[10:6] == row)) begin
                    average <= row_sum[20:6];
                end
            end

            assign averages[row*15 +: 15] = average;
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            average_next <= 15'd0;
        end else if (row_start_5) begin
            average_next <= averages[residual_index[10:6]*15 +: 15];
        end
    end

    // FLAG_ON for the product at E+7 of a row's first sample, FLAG_OFF for the one at E+8
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            level_factor <= 8'd0;
        end else if (statistics_enable) begin
            level_factor <= row_start_5 ? shadow_flag_on : shadow_flag_off;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            level_on_next <= 19'd0;
        end else if (row_start_6) begin
            level_on_next <= level_product[22:4];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            level_on    <= 19'd0;
            level_off   <= 19'd0;
            row_average <= 15'd0;
        end else if (row_start_7) begin
            level_on    <= level_on_next;
            level_off   <= level_product[22:4];
            row_average <= average_next;
        end
    end

    // -----------------------------------------------------------------------
    // Flag judgement (E+9)
    // -----------------------------------------------------------------------

    // on_level = max(A, FLAG_FLOOR) and off_level = max(B, FLAG_FLOOR >> 1) are compared in parts.
    wire [11:0] mean_magnitude = msq_mean[11] ? (12'd0 - msq_mean) : msq_mean;
    wire        msq_high       = ({4'd0, msq_value} > level_on)  & (msq_value > shadow_flag_floor);
    wire        msq_low        = ({4'd0, msq_value} < level_off) | (msq_value < {1'b0, shadow_flag_floor[14:1]});
    wire        mean_high      = (mean_magnitude >  {1'b0, shadow_mean_limit});
    wire        mean_low       = (mean_magnitude <= {2'b0, shadow_mean_limit[10:1]});
    wire        judged_flag    = msq_flag ? ~(msq_low & mean_low) : (msq_high | mean_high);
    wire        flag_new       = (judge_enable & ~msq_skip) ? judged_flag : msq_flag;

    // Flagged and skipped samples add the row's old average, so they do not pull it.
    wire [14:0] row_term       = (~msq_skip & ~flag_new) ? msq_value : row_average;
    wire [20:0] row_base       = (msq_index[5:0] == 6'd0) ? 21'd0 : row_sum;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            row_sum <= 21'd0;
        end else if (statistics_enable & msq_valid) begin
            row_sum <= row_base + {6'd0, row_term};
        end
    end

    // -----------------------------------------------------------------------
    // Write-back word (E+9)
    // -----------------------------------------------------------------------

    reg         wb_flag;
    reg  [14:0] wb_msq;
    reg  [11:0] wb_mean;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            wb_pending <= 1'b0;
            wb_end     <= 1'b0;
            wb_last    <= 1'b0;
            wb_index   <= 11'd0;
            wb_flag    <= 1'b0;
            wb_msq     <= 15'd0;
            wb_mean    <= 12'd0;
        end else begin
            wb_pending <= msq_valid & write_enable;
            wb_end     <= msq_last | msq_error;
            wb_last    <= msq_last;
            wb_index   <= msq_index;
            wb_flag    <= flag_new;
            wb_msq     <= msq_value;
            wb_mean    <= msq_mean;
        end
    end

    // in_error is seen in the cycle of the write-back of sample j - 9, so it is applied here.
    assign wb_valid = wb_pending & ~write_cut;
    assign wb_word  = {wb_flag, wb_msq, wb_mean, offset_new, gain_new};

endmodule
