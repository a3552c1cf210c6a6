// ---------------------------------------------------------------------------
// tb_lockstep.sv  Grade against Release 1.3, edge by edge
// ---------------------------------------------------------------------------

module tb_lockstep;

  localparam int STIMULUS_DEPTH = 1 << 21;
  localparam logic [24:0] NOT_LOADED = 25'h1FFFFFF;
  localparam int DRAIN_CYCLES = 20000;
  localparam int REPORTED = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] s_axis_tdata = 16'h0000;
  logic [2:0]  s_axis_tuser = 3'b000;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        m_axis_tready = 1'b0;

  wire  [15:0] grade_tdata;
  wire  [3:0]  grade_tuser;
  wire         grade_tlast;
  wire         grade_tvalid;
  wire  [7:0]  grade_scan_out;
  wire  [15:0] released_tdata;
  wire  [3:0]  released_tuser;
  wire         released_tlast;
  wire         released_tvalid;
  wire  [7:0]  released_scan_out;

  // ---------------------------------------------------------------------------
  // The two designs on one stimulus
  // ---------------------------------------------------------------------------

  sarmiento_dpc grade (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (grade_scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (grade_tdata),
    .m_axis_tuser  (grade_tuser),
    .m_axis_tlast  (grade_tlast),
    .m_axis_tvalid (grade_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  released_sarmiento_dpc released (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (released_scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (released_tdata),
    .m_axis_tuser  (released_tuser),
    .m_axis_tlast  (released_tlast),
    .m_axis_tvalid (released_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Stimulus and ready pattern
  // ---------------------------------------------------------------------------

  // +stim=FILE, a case's stimulus. +ready=case takes m_axis_tready from the case, +ready=random holds
  // it low in PERCENT of cycles, +ready=stalls starts a stall of 20 to 319 cycles in PERCENT per
  // thousand of cycles.
  logic [24:0] stimulus [STIMULUS_DEPTH];
  string       stimulus_file;
  string       ready_mode = "case";
  int          percent = 50;
  int          seed = 1;
  int          length;
  int          stall = 0;
  int          entry = 0;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_file))
      $fatal(1, "no +stim=FILE given");
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("percent=%d", percent));
    void'($value$plusargs("seed=%d", seed));
    if (ready_mode != "case" && ready_mode != "random" && ready_mode != "stalls")
      $fatal(1, "+ready=%s is not case, random or stalls", ready_mode);
    for (int k = 0; k < STIMULUS_DEPTH; k++)
      stimulus[k] = NOT_LOADED;
    $readmemh(stimulus_file, stimulus);
    length = 0;
    while (length < STIMULUS_DEPTH && stimulus[length] !== NOT_LOADED && !stimulus[length][16])
      length++;
    if (length == 0 || length == STIMULUS_DEPTH || stimulus[length] === NOT_LOADED)
      $fatal(1, "%s has no end marker", stimulus_file);
    void'($urandom(seed));
  end

  always #3.472 clk = ~clk;

  // Inputs change a nanosecond after each edge
  always @(posedge clk) begin
    #1;
    if (entry < length) begin
      rst_n         = stimulus[entry][23];
      s_axis_tvalid = stimulus[entry][21];
      s_axis_tlast  = stimulus[entry][20];
      s_axis_tuser  = stimulus[entry][19:17];
      s_axis_tdata  = stimulus[entry][15:0];
      if (ready_mode == "case") begin
        m_axis_tready = stimulus[entry][22];
      end else if (ready_mode == "random") begin
        m_axis_tready = ($urandom % 100) >= percent;
      end else if (stall > 0) begin
        m_axis_tready = 1'b0;
        stall--;
      end else if (($urandom % 1000) < percent) begin
        m_axis_tready = 1'b0;
        stall = 19 + ($urandom % 300);
      end else begin
        m_axis_tready = 1'b1;
      end
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
      s_axis_tuser  = 3'b000;
      s_axis_tdata  = 16'h0000;
      m_axis_tready = 1'b1;
    end
    entry++;
  end

  // ---------------------------------------------------------------------------
  // Comparison before each edge
  // ---------------------------------------------------------------------------

  // The output port, the coefficient write-back and the statistics registers must be equal at
  // every edge out of reset, and a beat that the grade holds must stay until it is taken.
  longint edges = 0;
  longint beats = 0;
  int     port_misses = 0;
  int     write_back_misses = 0;
  int     statistics_misses = 0;
  int     stream_misses = 0;
  logic   held = 1'b0;
  logic [20:0] held_beat;

  always @(negedge clk) begin
    edges++;
    if (!rst_n) begin
      held = 1'b0;
    end else begin
      if (grade_tvalid !== released_tvalid
          || (released_tvalid && {grade_tdata, grade_tuser, grade_tlast} !== {released_tdata, released_tuser, released_tlast})) begin
        port_misses++;
        if (port_misses <= REPORTED)
          $display("edge %0d: port valid %b data %h user %b last %b, Release 1.3 valid %b data %h user %b last %b",
                   edges, grade_tvalid, grade_tdata, grade_tuser, grade_tlast,
                   released_tvalid, released_tdata, released_tuser, released_tlast);
      end

      if (grade.wb_valid !== released.wb_valid
          || (released.wb_valid && {grade.wb_word, grade.u_stats.wb_index} !== {released.wb_word, released.u_stats.wb_index})) begin
        write_back_misses++;
        if (write_back_misses <= REPORTED)
          $display("edge %0d: write-back %b %h at %0d, Release 1.3 %b %h at %0d", edges, grade.wb_valid, grade.wb_word,
                   grade.u_stats.wb_index, released.wb_valid, released.wb_word, released.u_stats.wb_index);
      end

      if ({grade.u_stats.residual, grade.u_stats.residual_skip, grade.u_stats.row_average,
           grade.u_stats.level_on, grade.u_stats.level_off}
          !== {released.u_stats.residual, released.u_stats.residual_skip, released.u_stats.row_average,
               released.u_stats.level_on, released.u_stats.level_off}) begin
        statistics_misses++;
        if (statistics_misses <= REPORTED)
          $display("edge %0d: residual %h levels %h %h, Release 1.3 residual %h levels %h %h", edges,
                   grade.u_stats.residual, grade.u_stats.level_on, grade.u_stats.level_off,
                   released.u_stats.residual, released.u_stats.level_on, released.u_stats.level_off);
      end

      if (held && (!grade_tvalid || {grade_tlast, grade_tuser, grade_tdata} !== held_beat)) begin
        stream_misses++;
        if (stream_misses <= REPORTED)
          $display("edge %0d: a stalled beat changed before it was taken", edges);
      end
      held = grade_tvalid && !m_axis_tready;
      held_beat = {grade_tlast, grade_tuser, grade_tdata};
      if (grade_tvalid && m_axis_tready)
        beats++;
    end

    if (entry > length + DRAIN_CYCLES) begin
      $display("LOCKSTEP %s ready=%s percent=%0d: %0d edges, %0d beats, misses: port %0d, write-back %0d, statistics %0d, stream %0d",
               stimulus_file, ready_mode, percent, edges, beats, port_misses, write_back_misses, statistics_misses, stream_misses);
      if (port_misses + write_back_misses + statistics_misses + stream_misses == 0)
        $display("LOCKSTEP PASS");
      else
        $display("LOCKSTEP FAIL");
      $finish;
    end
  end

endmodule
