// ---------------------------------------------------------------------------
// dpc_egress.v  Output FIFO, reply merge and stream master
// ---------------------------------------------------------------------------

module dpc_egress #(
    parameter FIFO_DEPTH = 64
) (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        table_ready,

    input  wire        rp_valid,
    input  wire [15:0] rp_data,
    input  wire        rp_repaired,
    input  wire        rp_start,
    input  wire        rp_last,

    input  wire        window_active,
    input  wire        line_waiting_next,
    input  wire [11:0] line_waiting_age_next,

    input  wire        reply_valid,
    input  wire [15:0] reply_data,
    input  wire        reply_last,
    input  wire [5:0]  reply_length,
    output wire        reply_ready,

    output reg  [15:0] m_axis_tdata,
    output reg  [3:0]  m_axis_tuser,
    output reg         m_axis_tlast,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,

    output reg         event_overflow,
    output reg         reply_done
);

    localparam [6:0]  DEPTH         = FIFO_DEPTH[6:0];
    localparam [6:0]  LAST_INDEX    = DEPTH - 7'd1;
    localparam [11:0] LINE_END      = 12'd2077;
    localparam [11:0] REPLY_LIMIT   = 12'd2125;

    // -----------------------------------------------------------------------
    // FIFO pointers
    // -----------------------------------------------------------------------

    reg  [6:0]  write_index;
    reg         write_phase;
    reg  [6:0]  read_index;
    reg         read_phase;

    wire [6:0]  index_difference = write_index - read_index;
    wire [6:0]  fifo_count       = (write_phase == read_phase) ? index_difference
                                                               : index_difference + DEPTH;
    wire        fifo_empty       = (write_index == read_index) & (write_phase == read_phase);

    // -----------------------------------------------------------------------
    // FIFO write and overflow
    // -----------------------------------------------------------------------

    // Entries held before the edge decide: with FIFO_DEPTH - 1 held, a sample that is not the
    // last of its line closes the line, and with FIFO_DEPTH held the line is lost whole.
    reg         discarding;

    wire        sample_open     = rp_valid & (rp_start | ~discarding);
    wire        fifo_full       = (fifo_count == DEPTH);
    wire        closing_beat    = (fifo_count == LAST_INDEX) & ~rp_last;
    wire        fifo_write      = sample_open & ~fifo_full;
    wire [17:0] write_word      = {closing_beat, rp_repaired, rp_data};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            discarding     <= 1'b0;
            event_overflow <= 1'b0;
        end else begin
            event_overflow <= sample_open & (fifo_full | closing_beat);

            if (sample_open) begin
                discarding <= fifo_full | closing_beat;
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_index <= 7'd0;
            write_phase <= 1'b0;
        end else if (fifo_write) begin
            if (write_index == LAST_INDEX) begin
                write_index <= 7'd0;
                write_phase <= ~write_phase;
            end else begin
                write_index <= write_index + 7'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // FIFO entries
    // -----------------------------------------------------------------------

    // The word of the tail (the last one written) waits in tail_word. When the next write displaces
    // it, its entry is loaded: with the word if it is still unread, and with zero if the output
    // register takes it at that edge, so that a stream read as fast as it is written leaves the
    // entries' data pins and the read multiplexer still. The entry's clock gate does not wait for
    // m_axis_tready, which reaches the data only. The head is tail_word when the FIFO holds one
    // word, and otherwise the entry at read_index, whose address array_index follows read_index
    // only while the head lies in the entries.
    reg  [17:0] tail_word;
    reg  [6:0]  array_index;

    wire        take_fifo;
    wire        tail_is_head    = (fifo_count == 7'd1);
    wire        tail_fill       = fifo_write & ~fifo_empty;
    wire        tail_spill      = tail_fill & ~(take_fifo & tail_is_head);
    wire [6:0]  tail_index      = (write_index == 7'd0) ? LAST_INDEX : write_index - 7'd1;
    wire [17:0] spill_word      = {18{tail_spill}} & tail_word;
    wire        array_follow    = tail_spill | (fifo_count > 7'd1);
    wire [6:0]  read_index_next = ~take_fifo ? read_index
                                : (read_index == LAST_INDEX) ? 7'd0
                                : read_index + 7'd1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tail_word <= 18'd0;
        end else if (fifo_write) begin
            tail_word <= write_word;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            array_index <= 7'd0;
        end else if (array_follow) begin
            array_index <= read_index_next;
        end
    end

    wire [18*FIFO_DEPTH-1:0] entries;

    genvar i;
    generate
        for (i = 0; i < FIFO_DEPTH; i = i + 1) begin : g_fifo
            reg [17:0] fifo_entry;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    fifo_entry <= 18'd0;
                end else if (tail_fill & (tail_index == i)) begin
                    fifo_entry <= spill_word;
                end
            end

            assign entries[18 * i +: 18] = fifo_entry;
        end
    endgenerate

    wire [17:0] array_head      = entries[18 * array_index +: 18];
    wire [17:0] head            = tail_is_head ? tail_word : array_head;
    wire        head_close      = head[17];
    wire        head_repaired   = head[16];

    // -----------------------------------------------------------------------
    // Reply admission and buffer
    // -----------------------------------------------------------------------

    // A reply starts only when it leaves before the waiting line's earliest first beat, which
    // loads the output register 2126 cycles after that line's first sample. The age test is
    // registered from the waiting line's state after the edge, so the reply handshake starts at a
    // register. reply_length changes only at a packet's acceptance, while no reply is valid.
    //
    // A receiver that leaves a backlog at every line end would keep the FIFO from emptying, so a
    // reply that is waiting when a line's last beat is loaded takes its turn: the next line's
    // beats stay in the FIFO until the reply has left. When the port has held a beat since it was
    // last idle, the reply follows the last beat without an idle cycle, since that line is late
    // already; otherwise it waits for the output register to empty, which with a receiver that is
    // always ready is the edge that the age test gives. A reply let in while the port holds that
    // beat waits in the reply buffer, which therefore keeps the start bit.
    reg         reply_age_ok;
    reg         reply_active;
    reg         reply_turn;
    reg         port_held;
    reg  [17:0] reply_buffer0;
    reg  [17:0] reply_buffer1;
    reg         buffer_write_pointer;
    reg         buffer_read_pointer;
    reg  [1:0]  buffer_count;

    wire        buffer_empty    = (buffer_count == 2'd0);
    wire        buffer_full     = (buffer_count == 2'd2);
    wire [11:0] age_limit       = REPLY_LIMIT - {6'd0, reply_length};
    wire        line_clear      = ~window_active & ~rp_valid & fifo_empty & ~m_axis_tvalid;
    wire        reply_admit     = reply_valid & ~reply_active & buffer_empty & table_ready
                                & ((line_clear & reply_age_ok) | (reply_turn & (~m_axis_tvalid | port_held)));
    wire        reply_take      = reply_valid & (reply_admit | (reply_active & ~buffer_full));

    assign reply_ready = reply_take;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_age_ok <= 1'b1;
        end else begin
            reply_age_ok <= ~line_waiting_next | (line_waiting_age_next <= age_limit);
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    // m_axis_tready reaches the load enable, the FIFO read pointer, the reply buffer pointers,
    // array_index and the entries' data inputs, but not the entries' clock gate enables. The head
    // mux is ahead of the output register, so the 96:1 read path is not on the ready path.
    reg  [11:0] beat_count;

    wire        output_load     = ~m_axis_tvalid | m_axis_tready;
    wire        take_buffer     = output_load & ~buffer_empty;
    wire        take_reply      = output_load & buffer_empty & reply_take;
    assign      take_fifo       = output_load & buffer_empty & ~reply_take & ~reply_active & ~fifo_empty
                                & ~(reply_turn & (beat_count == 12'd0));
    wire        buffer_push     = reply_take & ~take_reply;
    wire [17:0] buffer_head     = buffer_read_pointer ? reply_buffer1 : reply_buffer0;
    wire        head_last       = head_close | (beat_count == LINE_END);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= 16'd0;
            m_axis_tuser  <= 4'd0;
            m_axis_tlast  <= 1'b0;
        end else if (output_load) begin
            m_axis_tvalid <= take_buffer | take_reply | take_fifo;

            if (take_buffer) begin
                m_axis_tdata <= buffer_head[15:0];
                m_axis_tuser <= {2'b01, 1'b0, buffer_head[17]};
                m_axis_tlast <= buffer_head[16];
            end else if (take_reply) begin
                m_axis_tdata <= reply_data;
                m_axis_tuser <= {2'b01, 1'b0, reply_admit};
                m_axis_tlast <= reply_last;
            end else if (take_fifo) begin
                m_axis_tdata <= head[15:0];
                m_axis_tuser <= {head_close, 1'b0, head_repaired, (beat_count == 12'd0)};
                m_axis_tlast <= head_last;
            end
        end
    end

    // last reply beat handed over
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_done <= 1'b0;
        end else begin
            reply_done <= m_axis_tvalid & m_axis_tready & m_axis_tuser[2] & m_axis_tlast;
        end
    end

    // FIFO read side
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_index <= 7'd0;
            read_phase <= 1'b0;
            beat_count <= 12'd0;
        end else if (take_fifo) begin
            if (read_index == LAST_INDEX) begin
                read_index <= 7'd0;
                read_phase <= ~read_phase;
            end else begin
                read_index <= read_index + 7'd1;
            end

            beat_count <= head_last ? 12'd0 : beat_count + 12'd1;
        end
    end

    // a beat held at the port since the output was last idle
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            port_held <= 1'b0;
        end else if (~m_axis_tvalid) begin
            port_held <= 1'b0;
        end else if (~m_axis_tready) begin
            port_held <= 1'b1;
        end
    end

    // reply turn at a line end
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_turn <= 1'b0;
        end else if (reply_admit) begin
            reply_turn <= 1'b0;
        end else if (take_fifo & head_last & reply_valid) begin
            reply_turn <= 1'b1;
        end
    end

    // reply state and buffer
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_active         <= 1'b0;
            buffer_write_pointer <= 1'b0;
            buffer_read_pointer  <= 1'b0;
            buffer_count         <= 2'd0;
        end else begin
            if (reply_take & reply_last) begin
                reply_active <= 1'b0;
            end else if (reply_admit) begin
                reply_active <= 1'b1;
            end

            if (buffer_push) begin
                buffer_write_pointer <= ~buffer_write_pointer;
            end

            if (take_buffer) begin
                buffer_read_pointer <= ~buffer_read_pointer;
            end

            buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, take_buffer};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_buffer0 <= 18'd0;
        end else if (buffer_push & ~buffer_write_pointer) begin
            reply_buffer0 <= {reply_admit, reply_last, reply_data};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_buffer1 <= 18'd0;
        end else if (buffer_push & buffer_write_pointer) begin
            reply_buffer1 <= {reply_admit, reply_last, reply_data};
        end
    end

endmodule
