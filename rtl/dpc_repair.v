// ---------------------------------------------------------------------------
// dpc_repair.v  Skew store, repair window and line output timing
// ---------------------------------------------------------------------------

module dpc_repair (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_error,
    input  wire [10:0] in_index,

    input  wire        xa_valid,
    input  wire        xa_first,
    input  wire        xa_last,
    input  wire        xa_error,
    input  wire [10:0] xa_index,
    input  wire [1:0]  xa_type,
    input  wire [15:0] xa_data,
    input  wire        xa_flag,

    input  wire [15:0] timeout,

    output reg         fetch_start,
    output reg  [10:0] fetch_column,
    output wire        fetch_stop,
    input  wire        fetch_valid,
    input  wire        fetch_flag,
    output wire        fetch_ready,

    output wire        store_rotate,
    input  wire [1:0]  store_write_buffer,
    output reg         store_write_valid,
    output reg  [10:0] store_write_index,
    output reg  [15:0] store_write_data,
    output wire        store_read_request,
    output reg         store_read_previous,
    output wire [8:0]  store_read_word,
    output wire [1:0]  store_read_lane,
    output reg  [1:0]  store_line_buffer,
    output reg  [1:0]  store_previous_buffer,
    input  wire [15:0] store_line_sample,
    input  wire [15:0] store_previous_sample,
    input  wire        store_busy,

    output reg         rp_valid,
    output reg  [15:0] rp_data,
    output reg         rp_repaired,
    output reg         rp_start,
    output reg         rp_last,

    output reg         window_active,
    output wire        line_waiting_next,
    output wire [11:0] line_waiting_age_next,
    output wire        gate_b_enable
);

    localparam [15:0] TIMEOUT_FLOOR = 16'd2112;

    // -----------------------------------------------------------------------
    // Line starts at the input register
    // -----------------------------------------------------------------------

    // A line misframed at its first sample brings no in_first, but it still takes a line buffer
    // and counts as line N+1 with no columns delivered.
    wire        start_clean     = in_valid & in_first;
    wire        start_broken    = in_error & (in_index == 11'd0);
    wire        line_start      = start_clean | start_broken;

    wire [15:0] timeout_limit   = (timeout < TIMEOUT_FLOOR) ? TIMEOUT_FLOOR : timeout;

    reg         line_waiting;
    reg  [11:0] line_waiting_age;
    reg  [15:0] release_count;
    reg         next_live;

    // A line N+1 arriving exactly T cycles after line N still counts, so the release fires when
    // the count has reached 1 without a line start.
    wire        release_now     = line_waiting & (release_count == 16'd1) & ~line_start;
    wire        window_start    = (line_waiting & line_start) | release_now;

    assign store_rotate = line_start;

    // The waiting line and its age after this edge, which dpc_egress registers for the reply
    // admission of the next cycle
    assign line_waiting_next     = line_start ? start_clean
                                 : (in_error | release_now) ? 1'b0
                                 : line_waiting;
    assign line_waiting_age_next = start_clean ? 12'd1
                                 : (line_waiting & (line_waiting_age != 12'hFFF)) ? line_waiting_age + 12'd1
                                 : line_waiting_age;

    // waiting line and release time-out
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            line_waiting     <= 1'b0;
            release_count    <= 16'd0;
            line_waiting_age <= 12'd0;
        end else begin
            line_waiting     <= line_waiting_next;
            line_waiting_age <= line_waiting_age_next;

            if (start_clean) begin
                release_count <= timeout_limit;
            end else if (line_waiting) begin
                release_count <= release_count - 16'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Band B end crossing register
    // -----------------------------------------------------------------------

    reg         cross_first;
    reg         cross_last;
    reg         cross_error;
    reg  [1:0]  cross_type;
    reg         cross_flag;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            store_write_valid <= 1'b0;
            cross_first       <= 1'b0;
            cross_last        <= 1'b0;
            cross_error       <= 1'b0;
        end else begin
            store_write_valid <= xa_valid;
            cross_first       <= xa_valid & xa_first;
            cross_last        <= xa_valid & xa_last;
            cross_error       <= xa_error;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            store_write_index <= 11'd0;
            store_write_data  <= 16'd0;
            cross_type        <= 2'd0;
            cross_flag        <= 1'b0;
        end else if (xa_valid) begin
            store_write_index <= xa_index;
            store_write_data  <= xa_data;
            cross_type        <= xa_type;
            cross_flag        <= xa_flag;
        end
    end

    // line in flight through the crossing and the line store
    reg         arriving;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            arriving <= 1'b0;
        end else if (line_start) begin
            arriving <= 1'b1;
        end else if (cross_last | cross_error) begin
            arriving <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Line buffer tags
    // -----------------------------------------------------------------------

    reg  [2:0]  tag_present;
    reg  [5:0]  tag_type;

    wire [1:0]  rotated_buffer  = (store_write_buffer == 2'd2) ? 2'd0 : store_write_buffer + 2'd1;
    wire [1:0]  older_buffer    = (store_write_buffer == 2'd0) ? 2'd2 : store_write_buffer - 2'd1;
    wire [1:0]  newest_type     = tag_type[2 * store_write_buffer +: 2];
    wire [1:0]  older_type      = tag_type[2 * older_buffer +: 2];
    wire        older_usable    = tag_present[older_buffer] & (older_type == newest_type);
    wire [1:0]  window_type     = tag_type[2 * store_line_buffer +: 2];

    // A buffer's tag is cleared when a line starts into it and set by that line's last sample.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag_present <= 3'b000;
            tag_type    <= 6'd0;
        end else begin
            if (line_start) begin
                tag_present[rotated_buffer] <= 1'b0;
            end else if (cross_last) begin
                tag_present[store_write_buffer]           <= 1'b1;
                case (store_write_buffer)
                    2'd0:    tag_type[1:0] <= cross_type;
                    2'd1:    tag_type[3:2] <= cross_type;
                    2'd2:    tag_type[5:4] <= cross_type;
                    default: ;
                endcase
            end
        end
    end

    // -----------------------------------------------------------------------
    // Window control
    // -----------------------------------------------------------------------

    reg         window_go;
    reg  [2:0]  window_lead;
    reg         previous_usable;
    reg         next_cut;
    reg         next_type_match;

    reg         front_active;
    reg         front_pre;
    reg         position_row;
    reg  [3:0]  position_module;
    reg  [6:0]  position_pixel;
    reg  [10:0] entry_column;

    reg         valid11;
    reg         last11;

    wire        position_gap    = (position_pixel == 7'd64);
    wire        position_end    = (position_pixel == 7'd63);
    wire        module_last     = (position_module == 4'd15);
    wire        row_end         = position_end & module_last;

    // One column enters per position, except at pixel 63, where the first column of the second row
    // is entered early, because row starts need two.
    wire        entry_enable    = front_active & (front_pre | ~position_end | (module_last & ~position_row));
    wire [10:0] entry_column_next = entry_column + {10'd0, entry_enable};
    wire        entry_delivered = ~next_cut | (entry_column < fetch_column);
    wire        window_end      = valid11 & last11;
    wire        skew_write      = store_write_valid & next_live;

    assign store_read_request = window_go
                              | (entry_enable & (entry_column[1:0] == 2'd1) & (entry_column[10:2] != 9'd511));
    assign store_read_word    = window_go ? 9'd0 : entry_column[10:2] + 9'd1;
    assign store_read_lane    = entry_column[1:0];

    // window start, line N+1 status and flag fetch requests
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_go             <= 1'b0;
            window_lead           <= 3'd0;
            window_active         <= 1'b0;
            next_live             <= 1'b0;
            next_cut              <= 1'b0;
            next_type_match       <= 1'b0;
            previous_usable       <= 1'b0;
            store_read_previous   <= 1'b0;
            store_line_buffer     <= 2'd0;
            store_previous_buffer <= 2'd0;
            fetch_start           <= 1'b0;
            fetch_column          <= 11'd0;
        end else begin
            window_go   <= window_start;
            fetch_start <= (window_start & ~start_clean) | (in_error & next_live);

            // The decision edge is one after line N+1's first sample, so a lead of six puts the
            // column 0 load at E + 8 and output position 0 at E + 9.
            if (window_start) begin
                window_lead <= 3'd6;
            end else if (window_lead != 3'd0) begin
                window_lead <= window_lead - 3'd1;
            end

            if (window_start) begin
                window_active         <= 1'b1;
                next_live             <= start_clean;
                next_cut              <= ~start_clean;
                fetch_column          <= 11'd0;
                previous_usable       <= older_usable;
                store_read_previous   <= older_usable & start_clean;
                store_line_buffer     <= store_write_buffer;
                store_previous_buffer <= older_buffer;
            end else if (window_end) begin
                window_active         <= 1'b0;
                next_live             <= 1'b0;
            end else if (in_error & next_live) begin
                next_cut              <= 1'b1;
                fetch_column          <= in_index;
            end

            if (cross_first & next_live) begin
                next_type_match <= (cross_type == window_type);
            end
        end
    end

    // output position of the next window load
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            front_active    <= 1'b0;
            front_pre       <= 1'b0;
            position_row    <= 1'b0;
            position_module <= 4'd0;
            position_pixel  <= 7'd0;
            entry_column    <= 11'd0;
        end else begin
            if (window_lead == 3'd1) begin
                front_active    <= 1'b1;
                front_pre       <= 1'b1;
                position_row    <= 1'b0;
                position_module <= 4'd0;
                position_pixel  <= 7'd0;
            end else if (front_active) begin
                if (front_pre) begin
                    front_pre <= 1'b0;
                end else if (row_end) begin
                    front_active    <= ~position_row;
                    position_row    <= 1'b1;
                    position_module <= 4'd0;
                    position_pixel  <= 7'd0;
                end else if (position_gap) begin
                    position_module <= position_module + 4'd1;
                    position_pixel  <= 7'd0;
                end else begin
                    position_pixel  <= position_pixel + 7'd1;
                end
            end

            if (window_start) begin
                entry_column <= 11'd0;
            end else begin
                entry_column <= entry_column_next;
            end

            // A skew entry must not be rewritten before the window has loaded it, and a stored
            // flag must be there when the window takes it.
            if (skew_write & (store_write_index[10:5] != 6'd0)) begin
                assert (entry_column_next > store_write_index - 11'd32);
            end

            if (fetch_ready) begin
                assert (fetch_valid);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Skew store for line N+1
    // -----------------------------------------------------------------------

    wire [16:0] skew_selected;
    wire [32*17-1:0] skew_entries;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_skew
            reg [16:0] skew_entry;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    skew_entry <= 17'd0;
                end else if (skew_write & (store_write_index[4:0] == i)) begin
                    skew_entry <= {cross_flag, store_write_data};
                end
            end

            assign skew_entries[17 * i +: 17] = skew_entry;
        end
    endgenerate

    assign skew_selected = skew_entries[17 * entry_column[4:0] +: 17];

    // -----------------------------------------------------------------------
    // Window load
    // -----------------------------------------------------------------------

    reg         slot9;
    reg         valid9;
    reg         entered9;
    reg         flag9;
    reg         gap9;
    reg         left_measured9;
    reg         right_measured9;
    reg         row_first9;
    reg         line_first9;
    reg         last9;
    reg  [15:0] line_left9;
    reg  [15:0] line_center9;
    reg  [15:0] line_right9;
    reg  [15:0] previous_left9;
    reg  [15:0] previous_center9;
    reg  [15:0] previous_right9;
    reg  [15:0] next_left9;
    reg  [15:0] next_center9;
    reg  [15:0] next_right9;
    reg         next_left_present9;
    reg         next_center_present9;
    reg         next_right_present9;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot9                <= 1'b0;
            valid9               <= 1'b0;
            entered9             <= 1'b0;
            flag9                <= 1'b0;
            gap9                 <= 1'b0;
            left_measured9       <= 1'b0;
            right_measured9      <= 1'b0;
            row_first9           <= 1'b0;
            line_first9          <= 1'b0;
            last9                <= 1'b0;
            line_left9           <= 16'd0;
            line_center9         <= 16'd0;
            line_right9          <= 16'd0;
            previous_left9       <= 16'd0;
            previous_center9     <= 16'd0;
            previous_right9      <= 16'd0;
            next_left9           <= 16'd0;
            next_center9         <= 16'd0;
            next_right9          <= 16'd0;
            next_left_present9   <= 1'b0;
            next_center_present9 <= 1'b0;
            next_right_present9  <= 1'b0;
        end else begin
            slot9  <= front_active;
            valid9 <= front_active & ~front_pre;

            if (front_active) begin
                entered9             <= entry_enable;
                flag9                <= skew_selected[16];
                gap9                 <= position_gap;
                left_measured9       <= (position_pixel != 7'd0);
                right_measured9      <= ~position_end;
                row_first9           <= (position_pixel == 7'd0) & (position_module == 4'd0);
                line_first9          <= (position_pixel == 7'd0) & (position_module == 4'd0) & ~position_row;
                last9                <= row_end & position_row;

                line_left9           <= line_center9;
                line_center9         <= line_right9;
                line_right9          <= store_line_sample;
                next_left9           <= next_center9;
                next_center9         <= next_right9;
                next_right9          <= skew_selected[15:0];
                next_left_present9   <= next_center_present9;
                next_center_present9 <= next_right_present9;
                next_right_present9  <= entry_enable & entry_delivered;
            end

            if (front_active & store_read_previous) begin
                previous_left9       <= previous_center9;
                previous_center9     <= previous_right9;
                previous_right9      <= store_previous_sample;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Pair differences and averages
    // -----------------------------------------------------------------------

    function [15:0] distance;
        input [15:0] a;
        input [15:0] b;
        begin
            distance = (a >= b) ? a - b : b - a;
        end
    endfunction

    // (a + b + 1) >> 1 without a carry bit
    function [15:0] average;
        input [15:0] a;
        input [15:0] b;
        begin
            average = {1'b0, a[15:1]} + {1'b0, b[15:1]} + {15'd0, a[0] | b[0]};
        end
    endfunction

    reg         slot10;
    reg         valid10;
    reg         entered10;
    reg         delivered10;
    reg         flag10;
    reg  [15:0] distance_h10;
    reg  [15:0] distance_d1_10;
    reg  [15:0] distance_d2_10;
    reg  [15:0] average_h10;
    reg  [15:0] average_d1_10;
    reg  [15:0] average_d2_10;
    reg         d1_usable10;
    reg         d2_usable10;
    reg  [15:0] line_left10;
    reg  [15:0] line_center10;
    reg  [15:0] line_right10;
    reg         gap10;
    reg         left_measured10;
    reg         right_measured10;
    reg         row_first10;
    reg         line_first10;
    reg         last10;

    wire        diagonals_usable = previous_usable & next_type_match;
    wire [15:0] distance_h      = distance(line_left9, line_right9);
    wire [15:0] distance_d1     = distance(previous_left9, next_right9);
    wire [15:0] distance_d2     = distance(previous_right9, next_left9);
    wire [15:0] average_h       = average(line_left9, line_right9);
    wire [15:0] average_d1      = average(previous_left9, next_right9);
    wire [15:0] average_d2      = average(previous_right9, next_left9);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot10           <= 1'b0;
            valid10          <= 1'b0;
            entered10        <= 1'b0;
            delivered10      <= 1'b0;
            flag10           <= 1'b0;
            distance_h10     <= 16'd0;
            distance_d1_10   <= 16'd0;
            distance_d2_10   <= 16'd0;
            average_h10      <= 16'd0;
            average_d1_10    <= 16'd0;
            average_d2_10    <= 16'd0;
            d1_usable10      <= 1'b0;
            d2_usable10      <= 1'b0;
            line_left10      <= 16'd0;
            line_center10    <= 16'd0;
            line_right10     <= 16'd0;
            gap10            <= 1'b0;
            left_measured10  <= 1'b0;
            right_measured10 <= 1'b0;
            row_first10      <= 1'b0;
            line_first10     <= 1'b0;
            last10           <= 1'b0;
        end else begin
            slot10  <= slot9;
            valid10 <= valid9;

            if (slot9) begin
                entered10   <= entered9;
                delivered10 <= next_right_present9;
                flag10      <= flag9;
            end

            if (valid9) begin
                distance_h10     <= distance_h;
                distance_d1_10   <= distance_d1;
                distance_d2_10   <= distance_d2;
                average_h10      <= average_h;
                average_d1_10    <= average_d1;
                average_d2_10    <= average_d2;
                d1_usable10      <= diagonals_usable & next_right_present9;
                d2_usable10      <= diagonals_usable & next_left_present9;
                line_left10      <= line_left9;
                line_center10    <= line_center9;
                line_right10     <= line_right9;
                gap10            <= gap9;
                left_measured10  <= left_measured9;
                right_measured10 <= right_measured9;
                row_first10      <= row_first9;
                line_first10     <= line_first9;
                last10           <= last9;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Minimum select and flags
    // -----------------------------------------------------------------------

    // The members' flags are left out of the select and applied at the output, so that stored
    // flags from the fetch port are needed two cycles after the window load only.
    wire        h_beats_d1      = (distance_h10 <= distance_d1_10);
    wire        h_beats_d2      = (distance_h10 <= distance_d2_10);
    wire        d1_beats_d2     = (distance_d1_10 <= distance_d2_10);
    wire        choose_h        = (~d1_usable10 | h_beats_d1) & (~d2_usable10 | h_beats_d2);
    wire        choose_d1       = ~choose_h & d1_usable10 & (~d2_usable10 | d1_beats_d2);

    reg  [15:0] average11;
    reg  [15:0] line_left11;
    reg  [15:0] line_center11;
    reg  [15:0] line_right11;
    reg         gap11;
    reg         left_measured11;
    reg         right_measured11;
    reg         row_first11;
    reg         line_first11;
    reg         flag_left11;
    reg         flag_center11;
    reg         flag_right11;

    assign fetch_ready = slot10 & entered10 & ~delivered10;
    assign fetch_stop  = 1'b0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid11          <= 1'b0;
            last11           <= 1'b0;
            average11        <= 16'd0;
            line_left11      <= 16'd0;
            line_center11    <= 16'd0;
            line_right11     <= 16'd0;
            gap11            <= 1'b0;
            left_measured11  <= 1'b0;
            right_measured11 <= 1'b0;
            row_first11      <= 1'b0;
            line_first11     <= 1'b0;
            flag_left11      <= 1'b0;
            flag_center11    <= 1'b0;
            flag_right11     <= 1'b0;
        end else begin
            valid11 <= valid10;

            if (slot10) begin
                flag_left11   <= flag_center11;
                flag_center11 <= flag_right11;
                flag_right11  <= delivered10 ? flag10 : fetch_flag;
            end

            if (valid10) begin
                average11        <= choose_h ? average_h10 : (choose_d1 ? average_d1_10 : average_d2_10);
                line_left11      <= line_left10;
                line_center11    <= line_center10;
                line_right11     <= line_right10;
                gap11            <= gap10;
                left_measured11  <= left_measured10;
                right_measured11 <= right_measured10;
                row_first11      <= row_first10;
                line_first11     <= line_first10;
                last11           <= last10;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Average, fallback and output select
    // -----------------------------------------------------------------------

    wire        repair11        = gap11 | flag_center11;
    wire        left_usable     = left_measured11 & ~flag_left11;
    wire        right_usable    = right_measured11 & ~flag_right11;
    wire [15:0] fallback_value  = left_usable  ? line_left11  :
                                  right_usable ? line_right11 :
                                  row_first11  ? line_center11 : rp_data;
    wire [15:0] repaired_value  = (left_usable & right_usable) ? average11 : fallback_value;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rp_valid    <= 1'b0;
            rp_data     <= 16'd0;
            rp_repaired <= 1'b0;
            rp_start    <= 1'b0;
            rp_last     <= 1'b0;
        end else begin
            rp_valid <= valid11;

            if (valid11) begin
                rp_data     <= repair11 ? repaired_value : line_center11;
                rp_repaired <= repair11;
                rp_start    <= line_first11;
                rp_last     <= last11;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Clock gate enable
    // -----------------------------------------------------------------------

    assign gate_b_enable = start_clean | in_error | arriving | line_waiting | window_active
                         | rp_valid | store_busy;

endmodule
