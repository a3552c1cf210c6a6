// ---------------------------------------------------------------------------
// dpc_ingress.v  Input register, line framing and packet steering
// ---------------------------------------------------------------------------

module dpc_ingress (
    input  wire        clk,
    input  wire        reset_n,

    input  wire [15:0] s_axis_tdata,
    input  wire [2:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,

    input  wire        table_ready,

    output reg         in_valid,
    output wire [15:0] in_data,
    output reg  [10:0] in_index,
    output reg  [1:0]  in_type,
    output reg         in_first,
    output reg         in_last,
    output reg         in_error,

    output reg         pkt_valid,
    output wire [15:0] pkt_data,
    output reg         pkt_last,
    output reg         pkt_abort,

    output reg         synchronized,
    output reg         event_framing,
    output reg         event_dropped
);

    localparam [1:0]  TYPE_PACKET   = 2'd3;
    localparam [2:0]  PACKET_WORDS  = 3'd6;
    localparam [11:0] LINE_SPACING  = 12'd2112;

    // -----------------------------------------------------------------------
    // Port decode
    // -----------------------------------------------------------------------

    reg  [15:0] data_register;
    reg         line_active;
    reg         next_energy;
    reg         next_last;
    reg  [11:0] spacing_count;
    reg         spacing_done;
    reg         packet_active;
    reg  [2:0]  packet_words;

    wire [1:0]  port_type      = s_axis_tuser[2:1];
    wire        port_energy    = s_axis_tuser[0];
    wire        port_packet    = (port_type == TYPE_PACKET);

    // line start and acceptance
    wire        line_start     = synchronized & s_axis_tvalid & ~port_packet;
    wire        line_accept    = line_start & table_ready & spacing_done;
    wire        line_early     = line_start & table_ready & ~spacing_done;
    wire        line_dropped   = line_start & ~table_ready;
    wire        first_good     = ~port_energy & ~s_axis_tlast;
    wire        first_take     = line_accept & first_good;
    wire        first_error    = line_accept & ~first_good;

    // samples 1 to 2047 of an accepted line
    wire        sample_good    = s_axis_tvalid
                               & (port_type == in_type)
                               & (port_energy == next_energy)
                               & (s_axis_tlast == next_last);
    wire        sample_take    = line_active & sample_good;
    wire        sample_error   = line_active & ~sample_good;

    // packet words
    wire        packet_start   = synchronized & s_axis_tvalid & port_packet;
    wire        packet_more    = s_axis_tvalid & port_packet & (packet_words != PACKET_WORDS);
    wire        packet_word    = packet_active & packet_more;
    wire        packet_break   = packet_active & ~packet_more;
    wire        packet_take    = packet_start | packet_word;

    // index of the sample after the one captured at this edge
    wire [10:0] index_next     = line_active ? in_index + 11'd1 : 11'd0;
    wire [10:0] index_after    = index_next + 11'd1;

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    // Loaded at every edge, because an enable here would put a port on a clock gate.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            data_register <= 16'd0;
            in_index      <= 11'd0;
            in_type       <= 2'd0;
        end else begin
            data_register <= s_axis_tdata;
            in_index      <= index_next;
            if (!line_active) begin
                in_type <= port_type;
            end
        end
    end

    assign in_data  = data_register;
    assign pkt_data = data_register;

    // -----------------------------------------------------------------------
    // Line framing
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_valid      <= 1'b0;
            in_first      <= 1'b0;
            in_last       <= 1'b0;
            in_error      <= 1'b0;
            line_active   <= 1'b0;
            next_energy   <= 1'b0;
            next_last     <= 1'b0;
            synchronized  <= 1'b0;
            event_framing <= 1'b0;
            event_dropped <= 1'b0;
        end else begin
            in_valid      <= first_take | sample_take;
            in_first      <= first_take;
            in_last       <= sample_take & next_last;
            in_error      <= first_error | sample_error;
            line_active   <= first_take | (sample_take & ~next_last);
            next_energy   <= index_after[10];
            next_last     <= (index_after == 11'd2047);
            synchronized  <= ~s_axis_tvalid | s_axis_tlast;
            event_framing <= first_error | sample_error | line_early;
            event_dropped <= line_dropped;
        end
    end

    // -----------------------------------------------------------------------
    // Line spacing
    // -----------------------------------------------------------------------

    // Counts edges since the last accepted first sample, misframed ones included
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            spacing_count <= 12'd0;
            spacing_done  <= 1'b1;
        end else if (line_accept) begin
            spacing_count <= 12'd1;
            spacing_done  <= 1'b0;
        end else if (!spacing_done) begin
            spacing_count <= spacing_count + 12'd1;
            spacing_done  <= (spacing_count == LINE_SPACING - 12'd1);
        end
    end

    // -----------------------------------------------------------------------
    // Packet steering
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pkt_valid     <= 1'b0;
            pkt_last      <= 1'b0;
            pkt_abort     <= 1'b0;
            packet_active <= 1'b0;
            packet_words  <= 3'd1;
        end else begin
            pkt_valid     <= packet_take;
            pkt_last      <= packet_take & s_axis_tlast;
            pkt_abort     <= packet_break;
            packet_active <= packet_take & ~s_axis_tlast;
            packet_words  <= packet_active ? packet_words + 3'd1 : 3'd1;
        end
    end

endmodule
