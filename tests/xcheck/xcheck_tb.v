// ---------------------------------------------------------------------------
// xcheck_tb.v  Four-state reset check of the output ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

    localparam real PERIOD         = 8.333;
    localparam      LINE_SAMPLES   = 2048;
    localparam      LINE_POSITIONS = 2078;
    localparam      LINE_PERIOD    = 2112;
    localparam      OPEN_BELT      = 2'd1;
    localparam      OBJECT         = 2'd2;
    localparam      PACKET         = 2'd3;

    // Lines are accepted 2,060 cycles after reset, once the synchronizer, the sweep and the
    // parking reads are done. The last line leaves after the default release time-out of 2,176.
    localparam      ACCEPT_WAIT    = 2080;
    localparam      RELEASE_WAIT   = 2176 + LINE_POSITIONS + 64;

    // REG_READ of ID, with its CRC-16/IBM-3740 word
    localparam [15:0] READ_ID     = 16'h2000;
    localparam [15:0] READ_ID_CRC = 16'h1BE9;

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------

    reg         clk           = 1'b0;
    reg         rst_n         = 1'bx;
    reg         test_mode     = 1'b0;
    reg         scan_en       = 1'b0;
    reg  [7:0]  scan_in       = 8'h00;
    wire [7:0]  scan_out;
    reg  [15:0] s_axis_tdata  = 16'h0000;
    reg  [2:0]  s_axis_tuser  = 3'b000;
    reg         s_axis_tlast  = 1'b0;
    reg         s_axis_tvalid = 1'b0;
    wire [15:0] m_axis_tdata;
    wire [3:0]  m_axis_tuser;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;
    reg         m_axis_tready = 1'b1;

    sarmiento_dpc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // -----------------------------------------------------------------------
    // Clock
    // -----------------------------------------------------------------------

    always begin
        #4.167 clk = 1'b1;
        #4.166 clk = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Output checks
    // -----------------------------------------------------------------------

    // Checking starts at the first rising edge that sees rst_n low. Before it the registers hold
    // the simulator's unknown start values.
    reg     armed         = 1'b0;
    integer cycles        = 0;
    integer unknown       = 0;
    integer beats         = 0;
    integer reply_beats   = 0;
    integer lines_out     = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0 && !armed) begin
            armed = 1'b1;
            $display("XCHECK armed at %0t ps", $realtime);
        end
    end

    // Outputs are judged at the falling edge, half a period after the registers that drive them
    always @(negedge clk) begin
        if (armed) begin
            cycles = cycles + 1;
            if (^{m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out} === 1'bx
                || (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx)) begin
                unknown = unknown + 1;
                if (unknown <= 5) begin
                    $display("XCHECK unknown at %0t ps: valid %b last %b user %b data %h scan_out %b", $realtime,
                             m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, scan_out);
                end
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
                beats = beats + 1;
                if (m_axis_tuser[2] === 1'b1) begin
                    reply_beats = reply_beats + 1;
                end else if (m_axis_tlast === 1'b1) begin
                    lines_out = lines_out + 1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    // Inputs change a quarter period after a rising edge
    task next_cycle;
        begin
            @(posedge clk);
            #(PERIOD / 4.0);
        end
    endtask

    task idle;
        input integer count;
        integer i;
        begin
            s_axis_tvalid = 1'b0;
            s_axis_tlast  = 1'b0;
            s_axis_tuser  = 3'b000;
            s_axis_tdata  = 16'h0000;
            for (i = 0; i < count; i = i + 1) begin
                next_cycle;
            end
        end
    endtask

    task send_line;
        input [1:0]   kind;
        input integer seed;
        integer s;
        begin
            for (s = 0; s < LINE_SAMPLES; s = s + 1) begin
                s_axis_tvalid = 1'b1;
                s_axis_tlast  = (s == LINE_SAMPLES - 1);
                s_axis_tuser  = {kind, s[10]};
                s_axis_tdata  = 16'd20000 + ((s * 37 + seed * 101) % 4096);
                next_cycle;
            end
            idle(LINE_PERIOD - LINE_SAMPLES);
        end
    endtask

    task send_read_id;
        begin
            s_axis_tvalid = 1'b1;
            s_axis_tuser  = {PACKET, 1'b0};
            s_axis_tlast  = 1'b0;
            s_axis_tdata  = READ_ID;
            next_cycle;
            s_axis_tlast  = 1'b1;
            s_axis_tdata  = READ_ID_CRC;
            next_cycle;
            idle(64);
        end
    endtask

    // rst_n falls and rises between edges, as an asynchronous reset does, and stays low for the
    // minimum reset length of two rising edges.
    task reset_pulse;
        begin
            #(PERIOD * 0.4);
            rst_n = 1'b0;
            @(posedge clk);
            @(posedge clk);
            #(PERIOD * 0.3);
            rst_n = 1'b1;
            next_cycle;
        end
    endtask

    integer line;

    initial begin
        // unknown start, then the first reset
        idle(3);
        reset_pulse;
        idle(ACCEPT_WAIT);

        // traffic with a reply, and the last line released by the time-out
        send_read_id;
        for (line = 0; line < 3; line = line + 1) begin
            send_line(OPEN_BELT, line);
        end
        send_line(OBJECT, 3);
        idle(RELEASE_WAIT);

        // a reset in the middle of an output line, with input arriving
        send_line(OPEN_BELT, 4);
        fork
            send_line(OPEN_BELT, 5);
            begin
                repeat (1000) next_cycle;
                reset_pulse;
            end
        join
        idle(ACCEPT_WAIT);
        send_line(OPEN_BELT, 6);
        send_line(OBJECT, 7);
        idle(RELEASE_WAIT);

        $display("XCHECK cycles %0d unknown %0d beats %0d lines %0d reply_beats %0d", cycles, unknown, beats,
                 lines_out, reply_beats);
        $finish;
    end

endmodule
