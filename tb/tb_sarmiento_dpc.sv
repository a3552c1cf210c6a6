// ---------------------------------------------------------------------------
// tb_sarmiento_dpc.sv  Self-checking top-level testbench
// ---------------------------------------------------------------------------

module tb_sarmiento_dpc;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int STIMULUS_DEPTH    = 1 << 20;
  localparam int LINE_BEAT_DEPTH   = 1 << 19;
  localparam int REPLY_BEAT_DEPTH  = 1 << 16;
  localparam int META_DEPTH        = 1 << 12;
  localparam int META_HEADER       = 8;

  localparam int ROW_POSITIONS     = 1039;
  localparam int LINE_POSITIONS    = 2078;
  localparam int MINIMUM_PERIOD    = 2112;
  localparam int LATENCY_LIMIT     = 48;
  localparam int QUIET_AFTER_RESET = 2 + 2048;   // synchronizer and initialization sweep
  localparam int DEFAULT_TIMEOUT   = 2176;
  localparam int DRAIN_CYCLES      = 256;
  localparam int WATCHDOG_CYCLES   = 16384;
  localparam int ERROR_LIMIT       = 10;

  localparam logic [24:0] NOT_LOADED = 25'h100_0000;
  localparam logic [24:0] END_ENTRY  = 25'h0FF_FFFF;
  localparam logic [63:0] NO_META    = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam longint      LONG_AGO   = -(64'sd1 << 40);

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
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
  logic        m_axis_tready = 1'b0;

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

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [24:0] stimulus         [STIMULUS_DEPTH];
  logic [24:0] expected_lines   [LINE_BEAT_DEPTH];
  logic [24:0] expected_replies [REPLY_BEAT_DEPTH];
  logic [63:0] meta             [META_DEPTH];

  string  test_name        = "";
  string  case_folder      = "tests/cases";
  real    period_ns        = 8.333;
  bit     case_loaded      = 1'b0;
  int     stimulus_length  = 0;
  int     line_count       = 0;
  int     line_beat_count  = 0;
  int     reply_beat_count = 0;
  longint phase_edge [4]   = '{0, 0, 0, 0};
  bit     workload         = 1'b0;
  bit     reply_edges      = 1'b0;
  int     reply_count      = 0;
  longint watchdog_cycles  = WATCHDOG_CYCLES;
  longint drain_edge       = 0;

  // ---------------------------------------------------------------------------
  // Checking state
  // ---------------------------------------------------------------------------

  bit     finished             = 1'b0;
  int     error_count          = 0;
  string  first_error          = "";
  longint edge_number          = 0;
  bit     reset_seen           = 1'b0;
  longint sweep_end_edge       = -1;
  longint held_cycles          = 0;
  longint workload_held_cycles = 0;
  bit     held_valid           = 1'b0;
  logic [20:0] held_beat       = 21'h0;
  int     line_beat_index      = 0;
  int     reply_beat_index     = 0;
  int     reply_index          = -1;
  int     output_line          = -1;
  int     output_position      = 0;
  int     latency_failed_line  = -1;
  longint largest_latency      = LONG_AGO;
  longint full_load_samples    = 0;
  longint full_load_lines      = 0;
  longint full_load_period     = 0;
  longint drain_start          = -1;
  real    phase_time_ns [4]    = '{0.0, 0.0, 0.0, 0.0};
  bit     phase_reached [4]    = '{1'b0, 1'b0, 1'b0, 1'b0};

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // $finish ends the run only after the current time step, so later calls in that step are ignored.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY lines %0d of %0d, line beats %0d of %0d, reply beats %0d of %0d, largest latency %0d",
             output_line + 1, line_count, line_beat_index, line_beat_count, reply_beat_index, reply_beat_count,
             largest_latency);
    if (workload && case_loaded) begin
      $display("FIGURE line_period_cycles %0d", full_load_period);
      $display("FIGURE throughput_pct %0.3f",
               100.0 * real'(full_load_samples) / (real'(LINE_POSITIONS) * real'(full_load_lines)));
      $display("FIGURE latency_beyond_line_cycles %0d", largest_latency);
      $display("FIGURE full_load_start_ns %0.3f", phase_time_ns[0]);
      $display("FIGURE full_load_end_ns %0.3f", phase_time_ns[1]);
      $display("FIGURE partial_load_end_ns %0.3f", phase_time_ns[2]);
      $display("FIGURE idle_end_ns %0.3f", phase_time_ns[3]);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic fail(string message);
    string line;
    if (finished)
      return;
    line = $sformatf("edge %0d: %s", edge_number, message);
    error_count++;
    if (error_count == 1)
      first_error = line;
    $display("ERROR: %s", line);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic give_up(string message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "the case cannot be run");
  endtask

  // ---------------------------------------------------------------------------
  // Loading and format checks
  // ---------------------------------------------------------------------------

  function automatic bit is_line_start(int k);
    logic [24:0] word;
    logic [24:0] previous;
    word     = stimulus[k];
    previous = (k > 0) ? stimulus[k - 1] : 25'h0;
    return word[23] && word[21] && (word[19:18] != 2'd3) && (!previous[21] || previous[20]);
  endfunction

  task automatic open_check(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      give_up($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  task automatic load_case();
    string base;
    int    starts;
    int    positions;
    int    previous_start;
    logic [63:0] entry;
    string kind;
    longint longest_period;

    if (!$value$plusargs("test=%s", test_name))
      give_up("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    base = {case_folder, "/", test_name};
    longest_period = DEFAULT_TIMEOUT;

    open_check({base, ".stim"});
    open_check({base, ".lines"});
    open_check({base, ".replies"});
    open_check({base, ".meta"});

    for (int k = 0; k < STIMULUS_DEPTH; k++)
      stimulus[k] = NOT_LOADED;
    for (int k = 0; k < LINE_BEAT_DEPTH; k++)
      expected_lines[k] = NOT_LOADED;
    for (int k = 0; k < REPLY_BEAT_DEPTH; k++)
      expected_replies[k] = NOT_LOADED;
    for (int k = 0; k < META_DEPTH; k++)
      meta[k] = NO_META;
    $readmemh({base, ".stim"}, stimulus);
    $readmemh({base, ".lines"}, expected_lines);
    $readmemh({base, ".replies"}, expected_replies);
    $readmemh({base, ".meta"}, meta);

    // Stimulus
    stimulus_length = -1;
    for (int k = 0; k < STIMULUS_DEPTH; k++) begin
      if (stimulus[k] == NOT_LOADED)
        give_up($sformatf("%s.stim ends at entry %0d without an end marker", test_name, k));
      if (stimulus[k][16]) begin
        stimulus_length = k;
        break;
      end
    end
    if (stimulus_length < 0)
      give_up($sformatf("%s.stim has no end marker within %0d entries", test_name, STIMULUS_DEPTH));

    // Header
    for (int k = 0; k < META_HEADER; k++)
      if (meta[k] == NO_META)
        give_up($sformatf("%s.meta lacks header entry %0d", test_name, k));
    line_count       = int'(meta[0]);
    reply_beat_count = int'(meta[1]);
    line_beat_count  = int'(meta[2]);
    for (int k = 0; k < 4; k++)
      phase_edge[k] = longint'(meta[3 + k]);
    workload    = meta[7][0];
    reply_edges = meta[7][2];
    if (line_count > META_DEPTH - META_HEADER || line_beat_count >= LINE_BEAT_DEPTH ||
        reply_beat_count >= REPLY_BEAT_DEPTH)
      give_up($sformatf("%s.meta header %0d lines, %0d line beats, %0d reply beats exceeds the bench's arrays",
                        test_name, line_count, line_beat_count, reply_beat_count));

    // Expected line beats
    starts    = 0;
    positions = 0;
    for (int k = 0; k <= line_beat_count; k++) begin
      if (k == line_beat_count) begin
        if (expected_lines[k] != END_ENTRY)
          give_up($sformatf("%s.lines entry %0d is %h, not the end entry", test_name, k, expected_lines[k]));
      end else if (expected_lines[k][24:21] != 4'h0 || expected_lines[k][18])
        give_up($sformatf("%s.lines entry %0d is %h, not a line beat", test_name, k, expected_lines[k]));
      else if (expected_lines[k][16]) begin
        starts++;
        positions = 1;
      end else if (k == 0)
        give_up($sformatf("%s.lines does not begin with a start beat", test_name));
      else begin
        positions++;
        if (positions > LINE_POSITIONS)
          give_up($sformatf("%s.lines entry %0d is past the end of a line", test_name, k));
      end
    end
    if (starts != line_count)
      give_up($sformatf("%s.lines holds %0d lines, the header %0d", test_name, starts, line_count));

    // Expected reply beats
    for (int k = 0; k <= reply_beat_count; k++) begin
      if (k == reply_beat_count) begin
        if (expected_replies[k] != END_ENTRY)
          give_up($sformatf("%s.replies entry %0d is %h, not the end entry", test_name, k, expected_replies[k]));
      end else if (expected_replies[k][24:21] != 4'h0 || !expected_replies[k][18])
        give_up($sformatf("%s.replies entry %0d is %h, not a reply beat", test_name, k, expected_replies[k]));
      else if (expected_replies[k][16])
        reply_count++;
    end

    // Transfer edge of each reply's first beat, after the line entries
    if (reply_edges)
      for (int r = 0; r < reply_count; r++)
        if (META_HEADER + line_count + r >= META_DEPTH || meta[META_HEADER + line_count + r] == NO_META)
          give_up($sformatf("%s.meta lacks the first-beat edge of reply %0d", test_name, r));

    // Line entries
    for (int i = 0; i < line_count; i++) begin
      entry = meta[META_HEADER + i];
      if (entry == NO_META || entry[63:56] > 8'd3 || entry[55:32] == 24'd0 || entry[31:0] >= 32'(stimulus_length))
        give_up($sformatf("%s.meta entry of line %0d is %h", test_name, i, entry));
      if (!is_line_start(int'(entry[31:0])))
        give_up($sformatf("%s.meta line %0d starts at edge %0d, where the stimulus starts no line", test_name, i,
                          entry[31:0]));
      if (longint'(entry[55:32]) * 2 + 4096 > watchdog_cycles)
        watchdog_cycles = longint'(entry[55:32]) * 2 + 4096;
      if (longint'(entry[55:32]) > longest_period)
        longest_period = longint'(entry[55:32]);
    end

    // The run goes on until a line that started last would have left, so that a late extra beat is still seen.
    drain_edge = longint'(stimulus_length);
    for (int k = 0; k < stimulus_length; k++)
      if (stimulus[k][21] && longint'(k) + longest_period + LINE_POSITIONS + 64 > drain_edge)
        drain_edge = longint'(k) + longest_period + LINE_POSITIONS + 64;

    // Full-load phase of the stimulus
    if (workload) begin
      if (!(phase_edge[0] < phase_edge[1] && phase_edge[1] <= phase_edge[2] && phase_edge[2] <= phase_edge[3]))
        give_up($sformatf("%s.meta phase edges %0d %0d %0d %0d are out of order", test_name,
                          phase_edge[0], phase_edge[1], phase_edge[2], phase_edge[3]));
      previous_start = -1;
      for (int k = int'(phase_edge[0]); k < int'(phase_edge[1]) && k < stimulus_length; k++) begin
        if (is_line_start(k)) begin
          full_load_lines++;
          if (previous_start >= 0 && longint'(k - previous_start) > full_load_period)
            full_load_period = longint'(k - previous_start);
          previous_start = k;
        end
      end
      if (full_load_lines < 2)
        give_up($sformatf("%s has %0d line starts in its full-load phase", test_name, full_load_lines));
    end

    kind = "";
    if (workload)
      kind = ", workload";
    $display("CASE %s: %0d stimulus cycles, %0d lines, %0d line beats, %0d reply beats%s", test_name, stimulus_length,
             line_count, line_beat_count, reply_beat_count, kind);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Entry k is applied a quarter period after edge k-1, so that edge k captures it. Past the end marker the input
  // stream is idle, and rst_n and m_axis_tready keep their last values.
  task automatic apply_entry(int k);
    logic [24:0] word;
    if (k < stimulus_length) begin
      word          = stimulus[k];
      rst_n         = word[23];
      m_axis_tready = word[22];
      s_axis_tvalid = word[21];
      s_axis_tlast  = word[20];
      s_axis_tuser  = word[19:17];
      s_axis_tdata  = word[15:0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
      s_axis_tuser  = 3'b000;
      s_axis_tdata  = 16'h0000;
    end
  endtask

  initial begin : setup
    load_case();
    case_loaded = 1'b1;
  end

  // The high phase is rounded down to the picosecond and the low phase takes the rest, so the period is exact.
  initial begin : clock_generator
    real high_ns;
    real low_ns;
    wait (case_loaded);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : stimulus_driver
    int k;
    k = 0;
    wait (case_loaded);
    #(period_ns / 4.0);
    apply_entry(k);
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      k++;
      apply_entry(k);
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  function automatic string describe(logic [20:0] beat);
    return $sformatf("data %h start %b repaired %b reply %b truncated %b last %b",
                     beat[15:0], beat[16], beat[17], beat[18], beat[19], beat[20]);
  endfunction

  // The limit holds with the FIFO empty. Every cycle in which the receiver holds a beat since the stream was last
  // idle can delay later samples by one cycle, so the bound is widened by those held cycles.
  task automatic measure_latency(longint k);
    int     row;
    int     column;
    int     module_index;
    int     pixel;
    longint sample;
    longint first_edge;
    longint period;
    longint latency;

    row          = output_position / ROW_POSITIONS;
    column       = output_position % ROW_POSITIONS;
    module_index = column / 65;
    pixel        = column % 65;
    if (pixel == 64)
      return;
    sample     = longint'(1024 * row + 64 * module_index + pixel);
    first_edge = longint'(meta[META_HEADER + output_line][31:0]);
    period     = longint'(meta[META_HEADER + output_line][55:32]);
    latency    = k - (first_edge + sample) - period;
    if (latency > largest_latency)
      largest_latency = latency;
    if (latency > LATENCY_LIMIT + held_cycles && latency_failed_line != output_line) begin
      latency_failed_line = output_line;
      fail($sformatf("line %0d sample %0d left %0d cycles after arrival and line period %0d, over %0d + %0d held",
                     output_line, sample, latency, period, LATENCY_LIMIT, held_cycles));
    end
  endtask

  task automatic take_line_beat(longint k, logic [20:0] beat);
    logic [20:0] expected;
    if (line_beat_index >= line_beat_count) begin
      fail($sformatf("unexpected line beat after all %0d: %s", line_beat_count, describe(beat)));
      return;
    end
    expected = expected_lines[line_beat_index][20:0];
    if (expected[16]) begin
      output_line++;
      output_position = 0;
    end else
      output_position++;
    line_beat_index++;
    if (beat != expected) begin
      fail($sformatf("line %0d position %0d: got %s, expected %s", output_line, output_position, describe(beat),
                     describe(expected)));
      return;
    end
    if (meta[META_HEADER + output_line][63:56] == 8'd1 && !expected[19])
      full_load_samples++;
    measure_latency(k);
  endtask

  // A reply's start edge is fixed, so its first beat is checked at that edge.
  task automatic take_reply_beat(longint k, logic [20:0] beat);
    logic [20:0] expected;
    longint      expected_edge;
    if (reply_beat_index >= reply_beat_count) begin
      fail($sformatf("unexpected reply beat after all %0d: %s", reply_beat_count, describe(beat)));
      return;
    end
    expected = expected_replies[reply_beat_index][20:0];
    if (expected[16])
      reply_index++;
    if (beat != expected)
      fail($sformatf("reply beat %0d: got %s, expected %s", reply_beat_index, describe(beat), describe(expected)));
    else if (expected[16] && reply_edges) begin
      expected_edge = longint'(meta[META_HEADER + line_count + reply_index]);
      if (k != expected_edge)
        fail($sformatf("reply %0d: first beat transferred at edge %0d, expected %0d", reply_index, k, expected_edge));
    end
    reply_beat_index++;
  endtask

  // Outputs are judged an eighth of a period before edge k, with the inputs that edge k captures.
  task automatic check_edge(longint k);
    logic [20:0] beat;
    bit complete;

    beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (reset_seen) begin
      // A reduction XOR is used instead of $isunknown, which Icarus 13 gets wrong on a concatenation of nets.
      if ((^{m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata}) === 1'bx)
        fail($sformatf("X or Z on m_axis: valid %b last %b user %b data %h", m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                       m_axis_tdata));
      if (m_axis_tvalid && !rst_n)
        fail("m_axis_tvalid during reset");
      else if (m_axis_tvalid && k <= sweep_end_edge)
        fail("m_axis_tvalid within the reset synchronizer and initialization sweep");

      // Stream rules
      if (held_valid && rst_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was accepted");
        else if (beat != held_beat)
          fail($sformatf("m_axis changed while stalled: %s, before %s", describe(beat), describe(held_beat)));
      end
      held_valid = rst_n && m_axis_tvalid && !m_axis_tready;
      held_beat  = beat;

      // Beats
      if (!rst_n || !m_axis_tvalid)
        held_cycles = 0;
      else if (!m_axis_tready) begin
        held_cycles++;
        workload_held_cycles++;
      end
      if (rst_n && m_axis_tvalid && m_axis_tready) begin
        if (beat[18])
          take_reply_beat(k, beat);
        else
          take_line_beat(k, beat);
      end
    end

    // Reset and initialization sweep, judged from the next edge on because the reset acts at the first clock edge
    // where the design's reset starts low, and before that its registers hold the simulator's start values.
    if (!rst_n) begin
      reset_seen     = 1'b1;
      sweep_end_edge = k + QUIET_AFTER_RESET;
    end

    // End of run and watchdog
    complete = line_beat_index == line_beat_count && reply_beat_index == reply_beat_count;
    if (k >= longint'(stimulus_length)) begin
      if (complete && drain_start < 0)
        drain_start = k;
      if (complete && k - drain_start >= DRAIN_CYCLES && k >= drain_edge) begin
        if (workload && workload_held_cycles > 0)
          fail($sformatf("the workload held %0d beats with m_axis_tready low, so its latency is not the FIFO-empty one",
                         workload_held_cycles));
        if (workload && largest_latency == LONG_AGO)
          fail("the workload measured no latency");
        for (int p = 0; p < 4; p++)
          if (workload && !phase_reached[p])
            fail($sformatf("phase edge %0d was not reached", phase_edge[p]));
        finish_run();
      end
      if (!complete && k - longint'(stimulus_length) >= watchdog_cycles) begin
        fail($sformatf("watchdog: %0d cycles after the stimulus, %0d of %0d line beats and %0d of %0d reply beats",
                       watchdog_cycles, line_beat_index, line_beat_count, reply_beat_index, reply_beat_count));
        finish_run();
      end
    end
  endtask

  initial begin : output_monitor
    wait (case_loaded);
    #(period_ns * 3.0 / 8.0);
    forever begin
      check_edge(edge_number);
      @(posedge clk);
      edge_number++;
      for (int p = 0; p < 4; p++)
        if (edge_number - 1 == phase_edge[p]) begin
          phase_time_ns[p] = $realtime;
          phase_reached[p] = 1'b1;
        end
      #(period_ns * 7.0 / 8.0);
    end
  end

endmodule
