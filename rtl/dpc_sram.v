// ---------------------------------------------------------------------------
// dpc_sram.v  512 x 64 SRAM macro with pin registers
// ---------------------------------------------------------------------------

module dpc_sram (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        read,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,

    output wire [63:0] read_data
);

    // -----------------------------------------------------------------------
    // Request registers at the macro pins
    // -----------------------------------------------------------------------

    reg         macro_enable;
    reg         macro_write;
    reg         macro_read;
    reg  [8:0]  macro_address;
    reg  [63:0] macro_data;

    // A read and a write on one edge are passed on as they are, so the pins show the conflict.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            macro_enable <= 1'b0;
            macro_write  <= 1'b0;
            macro_read   <= 1'b0;
        end else begin
            macro_enable <= read | write;
            macro_write  <= write;
            macro_read   <= read;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            macro_address <= 9'd0;
        end else if (read | write) begin
            macro_address <= address;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            macro_data <= 64'd0;
        end else if (write) begin
            macro_data <= write_data;
        end
    end

    // no read and write on one edge
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(read && write));
        end
    end

    // -----------------------------------------------------------------------
    // Read data register at the macro pins
    // -----------------------------------------------------------------------

    // Loaded at the edge after each macro read only: the macro changes A_DOUT at a read and holds
    // it until the next, so the register keeps the last word read as if it were loaded at every
    // edge. The enable becomes a clock gate in synthesis, so no logic sits between the macro output
    // and the register.
    reg         read_done;
    reg  [63:0] read_word;
    wire [63:0] macro_dout;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= macro_read;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_word <= 64'd0;
        end else if (read_done) begin
            read_word <= macro_dout;
        end
    end

    assign read_data = read_word;

    // -----------------------------------------------------------------------
    // Macro
    // -----------------------------------------------------------------------

    // Whole words are written, so the bit mask is tied to all ones.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (macro_address),
        .A_DIN       (macro_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
