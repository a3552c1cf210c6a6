// ---------------------------------------------------------------------------
// scan_harness.sv  Shift test of every scan chain
// ---------------------------------------------------------------------------

module scan_harness;

    localparam int  CHAINS = 8;
    localparam real PERIOD = 40.0;

    // -----------------------------------------------------------------------
    // Design under test, held in shift
    // -----------------------------------------------------------------------

    logic        clk   = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    wire  [7:0]  scan_out;
    wire  [15:0] m_axis_tdata;
    wire  [3:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;

    // rst_n stays high, so the raw reset that test_mode selects releases every flip-flop
    sarmiento_dpc dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (16'h0000),
        .s_axis_tuser  (3'b000),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------

    // One pattern bit per chain and cycle, from a 32-bit LFSR per chain. scan_in[i] is applied
    // before rising edge t and scan_out[i] is read at the same point, so with L flip-flops in the
    // chain scan_out[i] shows the bit applied before edge t - L.
    int      length [CHAINS];
    int      longest;
    int      cycles;
    int      errors [CHAINS];
    int      first_error [CHAINS];
    bit      history [CHAINS][];
    logic [31:0] lfsr [CHAINS];

    function automatic logic [31:0] step(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    initial begin
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] <= 0) begin
                $display("SCAN no +length%0d=N given", i);
                $fatal(1, "missing chain length");
            end
            if (length[i] > longest) longest = length[i];
            errors[i]      = 0;
            first_error[i] = -1;
            lfsr[i]        = 32'h1234_5678 + 32'h0101_0101 * i;
        end

        // Flush with zeros, then shift the pattern through twice the longest chain
        cycles = 3 * longest + 16;
        for (int i = 0; i < CHAINS; i++) history[i] = new [cycles];
        for (int t = 0; t < cycles; t++) begin
            #(PERIOD / 4.0);
            for (int i = 0; i < CHAINS; i++) begin
                bit expected;
                bit bit_in;
                bit_in = (t >= longest + 8) ? lfsr[i][0] : 1'b0;
                if (t >= longest + 8) lfsr[i] = step(lfsr[i]);
                history[i][t] = bit_in;
                scan_in[i]    = bit_in;
                if (t >= longest + 8) begin
                    expected = (t - length[i] >= 0) ? history[i][t - length[i]] : 1'b0;
                    if (scan_out[i] !== expected) begin
                        errors[i]++;
                        if (first_error[i] < 0) first_error[i] = t;
                    end
                end
            end
            @(posedge clk);
        end

        for (int i = 0; i < CHAINS; i++) begin
            $display("SCAN chain %0d length %0d compared %0d mismatches %0d first at %0d", i, length[i],
                     cycles - longest - 8, errors[i], first_error[i]);
        end
        $display("SCAN done");
        $finish;
    end

endmodule
