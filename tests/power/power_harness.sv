// ---------------------------------------------------------------------------
// power_harness.sv  Workload stimulus and phase windows for power
// ---------------------------------------------------------------------------

module power_harness (
    input  wire        clk,
    output reg  [2:0]  window,
    output reg         finished,
    output reg         failed,
    output reg  [31:0] edge_count,
    output reg  [31:0] beats
);

    localparam int STIMULUS_DEPTH = 1 << 20;
    localparam int META_DEPTH     = 1 << 12;
    localparam int SWEEP_CYCLES   = 2048;
    localparam int SETTLE_CYCLES  = 64;

    // window codes, as power_main.cpp names them
    localparam logic [2:0] NONE    = 3'd0;
    localparam logic [2:0] SWEEP   = 3'd1;
    localparam logic [2:0] FULL    = 3'd2;
    localparam logic [2:0] PARTIAL = 3'd3;
    localparam logic [2:0] IDLE    = 3'd4;

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------

    logic        rst_n         = 1'b0;
    logic [7:0]  scan_in       = 8'h00;
    wire  [7:0]  scan_out;
    logic [15:0] s_axis_tdata  = 16'h0000;
    logic [2:0]  s_axis_tuser  = 3'b000;
    logic        s_axis_tlast  = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    wire  [15:0] m_axis_tdata;
    wire  [3:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b1;

    sarmiento_dpc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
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
    // Case files
    // -----------------------------------------------------------------------

    logic [24:0] stimulus [STIMULUS_DEPTH];
    logic [63:0] meta [META_DEPTH];
    string       case_base;
    int          stimulus_length;
    int          sweep_start;
    int          full_start;
    int          full_end;
    int          partial_end;
    int          idle_end;
    int          expected_beats;
    int          idle_start;

    initial begin
        failed          = 1'b0;
        finished        = 1'b0;
        window          = NONE;
        edge_count      = 0;
        beats           = 0;
        stimulus_length = -1;
        sweep_start     = -1;
        idle_start      = -1;
        if (!$value$plusargs("case=%s", case_base)) begin
            $display("POWER no +case=BASE given");
            failed = 1'b1;
        end
        for (int k = 0; k < STIMULUS_DEPTH; k++) begin
            stimulus[k] = 25'h1FF_FFFF;
        end
        $readmemh({case_base, ".stim"}, stimulus);
        $readmemh({case_base, ".meta"}, meta);

        // End marker, and the first edge that sees rst_n high after it was low
        for (int k = 0; k < STIMULUS_DEPTH && stimulus_length < 0; k++) begin
            if (stimulus[k] == 25'h1FF_FFFF) begin
                failed = 1'b1;
                break;
            end
            if (stimulus[k][16]) begin
                stimulus_length = k;
            end
        end
        for (int k = 1; k < stimulus_length && sweep_start < 0; k++) begin
            if (stimulus[k][23] && !stimulus[k - 1][23]) begin
                sweep_start = k + 2;
            end
        end

        // Phase edges of the workload header
        expected_beats = int'(meta[1]) + int'(meta[2]);
        full_start     = int'(meta[3]);
        full_end       = int'(meta[4]);
        partial_end    = int'(meta[5]);
        idle_end       = int'(meta[6]);
        if (stimulus_length < 0 || sweep_start < 0 || !meta[7][0] || !(full_start < full_end
            && full_end <= partial_end && partial_end <= idle_end && idle_end <= stimulus_length)) begin
            $display("POWER %s is not a workload case (length %0d, release %0d, phases %0d %0d %0d %0d)",
                     case_base, stimulus_length, sweep_start, full_start, full_end, partial_end, idle_end);
            failed = 1'b1;
        end
        $display("POWER case %s: %0d edges, sweep from %0d, full %0d to %0d, partial to %0d, idle ends %0d, %0d beats",
                 case_base, stimulus_length, sweep_start, full_start, full_end, partial_end, idle_end,
                 expected_beats);
        apply(0);
    end

    // -----------------------------------------------------------------------
    // Stimulus, applied at the falling edge before the edge that captures it
    // -----------------------------------------------------------------------

    task automatic apply(int k);
        logic [24:0] word;
        word          = stimulus[k];
        rst_n         = word[23];
        m_axis_tready = word[22];
        s_axis_tvalid = word[21];
        s_axis_tlast  = word[20];
        s_axis_tuser  = word[19:17];
        s_axis_tdata  = word[15:0];
    endtask

    always @(negedge clk) begin
        if (!failed && !finished) begin
            apply(int'(edge_count));
        end
    end

    // -----------------------------------------------------------------------
    // Beats and windows
    // -----------------------------------------------------------------------

    // The idle window opens once every expected beat has left and the gates have had time to
    // close, which is later than the end of input that the case header gives.
    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tready) begin
            beats <= beats + 1;
        end
        if (idle_start < 0 && int'(beats) >= expected_beats && int'(edge_count) >= partial_end) begin
            idle_start = int'(edge_count) + SETTLE_CYCLES;
        end
        if (int'(edge_count) + 1 >= idle_end && idle_start < 0) begin
            $display("POWER %0d of %0d beats left by edge %0d, so no idle window", beats, expected_beats, idle_end);
            failed <= 1'b1;
        end
        if (int'(edge_count) + 1 >= idle_end) begin
            finished <= 1'b1;
        end
        edge_count <= edge_count + 1;
    end

    // Window of the next rising edge, read by the main program in the low phase
    always @(negedge clk) begin
        if (int'(edge_count) >= sweep_start && int'(edge_count) < sweep_start + SWEEP_CYCLES) begin
            window <= SWEEP;
        end else if (int'(edge_count) >= full_start && int'(edge_count) < full_end) begin
            window <= FULL;
        end else if (int'(edge_count) >= full_end && int'(edge_count) < partial_end) begin
            window <= PARTIAL;
        end else if (idle_start >= 0 && int'(edge_count) >= idle_start && int'(edge_count) < idle_end) begin
            window <= IDLE;
        end else begin
            window <= NONE;
        end
    end

endmodule
