// ---------------------------------------------------------------------------
// tb_internal_checks.sv  Bound checks of SRAM, FIFO, statistics and reply age
// ---------------------------------------------------------------------------

// These checks reach inside the RTL, which the sign-off command's bench must not, so the file is not
// among the bench files of design.json. make bench builds it with the bench. Each check is bound into
// an RTL module and samples at the falling edge of the bench clock, after the inputs of the next rising
// edge are applied, so it sees what that edge will capture.

// SRAM read register
module tb_sram_read_check (
  input wire        clk,
  input wire        reset_n,
  input wire        macro_read,
  input wire        read_done,
  input wire [63:0] read_word,
  input wire [63:0] macro_dout
);

  bit read_seen = 1'b0;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      read_seen <= 1'b0;
    else if (macro_read)
      read_seen <= 1'b1;

  always @(negedge tb_sarmiento_dpc.clk)
    if (reset_n && read_seen && !read_done && read_word !== macro_dout)
      $error("%m: read_word %h differs from A_DOUT %h with read_done low", read_word, macro_dout);

endmodule

// FIFO entries and reply admission
module tb_egress_check #(
  parameter int DEPTH = 64
) (
  input wire        clk,
  input wire        reset_n,
  input wire        fifo_write,
  input wire [6:0]  write_index,
  input wire [17:0] write_word,
  input wire        take_fifo,
  input wire [6:0]  read_index,
  input wire [17:0] head,
  input wire        reply_valid,
  input wire        reply_age_ok,
  input wire [5:0]  reply_length,
  input wire        line_waiting,
  input wire [11:0] line_waiting_age
);

  localparam int REPLY_LIMIT = 2125;

  logic [17:0] shadow [DEPTH];
  bit          age_ok;

  always @(posedge clk)
    if (reset_n && fifo_write)
      shadow[write_index] <= write_word;

  always @(negedge tb_sarmiento_dpc.clk) begin
    if (reset_n && take_fifo && head !== shadow[read_index])
      $error("%m: FIFO head %h at read index %0d, written %h", head, read_index, shadow[read_index]);

    age_ok = !line_waiting || int'(line_waiting_age) <= REPLY_LIMIT - int'(reply_length);
    if (reset_n && reply_valid && reply_age_ok !== age_ok)
      $error("%m: reply_age_ok %b with line_waiting %b, age %0d and reply length %0d", reply_age_ok, line_waiting,
             line_waiting_age, reply_length);
  end

endmodule

// Statistics fields of the coefficient word
module tb_coef_check (
  input wire        clk,
  input wire        reset_n,
  input wire [3:0]  host_park_bank,
  input wire [3:0]  park_load_bank,
  input wire        line_load,
  input wire        line_parked,
  input wire [63:0] host_wdata,
  input wire [63:0] read_word,
  input wire [63:0] parked_next,
  input wire [63:0] coef_word,
  input wire        statistics_enable
);

  // loaded whole at every sample, on any line type
  logic [63:0] shadow;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      shadow <= 64'd0;
    else if (host_park_bank[0])
      shadow <= host_wdata;
    else if (park_load_bank[0])
      shadow <= read_word;
    else if (line_load)
      shadow <= line_parked ? parked_next : read_word;

  always @(negedge tb_sarmiento_dpc.clk)
    if (reset_n && statistics_enable && coef_word[62:36] !== shadow[62:36])
      $error("%m: coef_word[62:36] %h, whole-word load %h, with the statistics gate open", coef_word[62:36],
             shadow[62:36]);

endmodule

bind dpc_sram tb_sram_read_check u_read_check (
  .clk        (clk),
  .reset_n    (reset_n),
  .macro_read (macro_read),
  .read_done  (read_done),
  .read_word  (read_word),
  .macro_dout (u_macro.A_DOUT)
);

bind dpc_egress tb_egress_check #(.DEPTH(FIFO_DEPTH)) u_egress_check (
  .clk              (clk),
  .reset_n          (reset_n),
  .fifo_write       (fifo_write),
  .write_index      (write_index),
  .write_word       (write_word),
  .take_fifo        (take_fifo),
  .read_index       (read_index),
  .head             (head),
  .reply_valid      (reply_valid),
  .reply_age_ok     (reply_age_ok),
  .reply_length     (reply_length),
  .line_waiting     (tb_sarmiento_dpc.dut.u_repair.line_waiting),
  .line_waiting_age (tb_sarmiento_dpc.dut.u_repair.line_waiting_age)
);

bind dpc_coef_store tb_coef_check u_coef_check (
  .clk               (clk),
  .reset_n           (reset_n),
  .host_park_bank    (host_park_bank),
  .park_load_bank    (park_load_bank),
  .line_load         (line_load),
  .line_parked       (line_parked),
  .host_wdata        (host_wdata),
  .read_word         (read_word),
  .parked_next       (parked_next),
  .coef_word         (coef_word),
  .statistics_enable (tb_sarmiento_dpc.dut.u_gate_upd.enable)
);

// Each reference fails the build when a bind above has found no instance to go into.
module tb_check_presence;
  wire [8:0] bound = {tb_sarmiento_dpc.dut.u_coef_store.u_coef_bank0.u_read_check.read_seen,
                      tb_sarmiento_dpc.dut.u_coef_store.u_coef_bank1.u_read_check.read_seen,
                      tb_sarmiento_dpc.dut.u_coef_store.u_coef_bank2.u_read_check.read_seen,
                      tb_sarmiento_dpc.dut.u_coef_store.u_coef_bank3.u_read_check.read_seen,
                      tb_sarmiento_dpc.dut.u_line_store.u_line_buf0.u_read_check.read_seen,
                      tb_sarmiento_dpc.dut.u_line_store.u_line_buf1.u_read_check.read_seen,
                      tb_sarmiento_dpc.dut.u_line_store.u_line_buf2.u_read_check.read_seen,
                      tb_sarmiento_dpc.dut.u_egress.u_egress_check.age_ok,
                      tb_sarmiento_dpc.dut.u_coef_store.u_coef_check.shadow[0]};
endmodule

bind tb_sarmiento_dpc tb_check_presence u_check_presence ();
