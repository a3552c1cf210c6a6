// ---------------------------------------------------------------------------
// dpc_multiplier.v  Two-stage carry-save multiplier with addend
// ---------------------------------------------------------------------------

module dpc_multiplier #(
    parameter A_WIDTH        = 16,
    parameter B_WIDTH        = 16,
    parameter SIGN_MAGNITUDE = 0
) (
    input  wire                                     clk,
    input  wire                                     reset_n,
    input  wire                                     enable,

    input  wire [A_WIDTH-1:0]                       a,
    input  wire [B_WIDTH-1:0]                       b,
    input  wire [A_WIDTH+B_WIDTH-SIGN_MAGNITUDE:0]  addend,

    output wire [A_WIDTH+B_WIDTH:0]                 product
);

    // In sign-magnitude mode the top bit of a is a sign, which is passed to the top bit of product.
    localparam MAGNITUDE_WIDTH = A_WIDTH - SIGN_MAGNITUDE;
    localparam SUM_WIDTH       = MAGNITUDE_WIDTH + B_WIDTH + 1;
    localparam ROWS            = B_WIDTH + 1;
    localparam LEVELS          = level_count(ROWS);

    // -----------------------------------------------------------------------
    // Tree sizes
    // -----------------------------------------------------------------------

    // rows left after one level of 3:2 compressors
    function integer rows_after;
        input integer rows;
        begin
            rows_after = 2 * (rows / 3) + rows % 3;
        end
    endfunction

    // rows entering a level
    function integer level_rows;
        input integer level;
        integer step;
        begin
            level_rows = ROWS;
            for (step = 0; step < level; step = step + 1) begin
                level_rows = rows_after(level_rows);
            end
        end
    endfunction

    // levels until two rows are left
    function integer level_count;
        input integer rows;
        integer remaining;
        begin
            level_count = 0;
            for (remaining = rows; remaining > 2; remaining = rows_after(remaining)) begin
                level_count = level_count + 1;
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stage 1: partial products, addend and carry-save tree
    // -----------------------------------------------------------------------

    wire [MAGNITUDE_WIDTH-1:0] magnitude = a[MAGNITUDE_WIDTH-1:0];

    genvar level;
    genvar row;
    genvar group;
    genvar rest;

    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : tree
            localparam COUNT = level_rows(level);

            wire [COUNT*SUM_WIDTH-1:0] rows;

            if (level == 0) begin : load
                for (row = 0; row < B_WIDTH; row = row + 1) begin : partial
                    wire [SUM_WIDTH-1:0] term = {{(SUM_WIDTH-MAGNITUDE_WIDTH){1'b0}},
                                                 magnitude & {MAGNITUDE_WIDTH{b[row]}}};

                    assign rows[row*SUM_WIDTH +: SUM_WIDTH] = term << row;
                end

                assign rows[B_WIDTH*SUM_WIDTH +: SUM_WIDTH] = addend;
            end else begin : compress
                localparam INPUTS = level_rows(level - 1);

                wire [INPUTS*SUM_WIDTH-1:0] previous = tree[level-1].rows;

                for (group = 0; group < INPUTS / 3; group = group + 1) begin : adder
                    wire [SUM_WIDTH-1:0] x = previous[(3*group)   * SUM_WIDTH +: SUM_WIDTH];
                    wire [SUM_WIDTH-1:0] y = previous[(3*group+1) * SUM_WIDTH +: SUM_WIDTH];
                    wire [SUM_WIDTH-1:0] z = previous[(3*group+2) * SUM_WIDTH +: SUM_WIDTH];
                    wire [SUM_WIDTH-2:0] majority = (x[SUM_WIDTH-2:0] & y[SUM_WIDTH-2:0])
                                                  | (x[SUM_WIDTH-2:0] & z[SUM_WIDTH-2:0])
                                                  | (y[SUM_WIDTH-2:0] & z[SUM_WIDTH-2:0]);

                    assign rows[(2*group)   * SUM_WIDTH +: SUM_WIDTH] = x ^ y ^ z;
                    assign rows[(2*group+1) * SUM_WIDTH +: SUM_WIDTH] = {majority, 1'b0};
                end

                for (rest = 0; rest < INPUTS % 3; rest = rest + 1) begin : pass
                    assign rows[(2*(INPUTS/3)+rest) * SUM_WIDTH +: SUM_WIDTH] =
                           previous[(3*(INPUTS/3)+rest) * SUM_WIDTH +: SUM_WIDTH];
                end
            end
        end
    endgenerate

    wire [2*SUM_WIDTH-1:0] tree_result = tree[LEVELS].rows;

    reg  [SUM_WIDTH-1:0]   partial_sum;
    reg  [SUM_WIDTH-1:0]   partial_carry;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            partial_sum   <= {SUM_WIDTH{1'b0}};
            partial_carry <= {SUM_WIDTH{1'b0}};
        end else if (enable) begin
            partial_sum   <= tree_result[SUM_WIDTH-1:0];
            partial_carry <= tree_result[2*SUM_WIDTH-1:SUM_WIDTH];
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: carry-propagate adder
    // -----------------------------------------------------------------------

    reg  [SUM_WIDTH-1:0]   product_magnitude;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product_magnitude <= {SUM_WIDTH{1'b0}};
        end else if (enable) begin
            product_magnitude <= partial_sum + partial_carry;
        end
    end

    // -----------------------------------------------------------------------
    // Sign
    // -----------------------------------------------------------------------

    generate
        if (SIGN_MAGNITUDE != 0) begin : sign_path
            reg sign_stage;
            reg product_sign;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    sign_stage   <= 1'b0;
                    product_sign <= 1'b0;
                end else if (enable) begin
                    sign_stage   <= a[A_WIDTH-1];
                    product_sign <= sign_stage;
                end
            end

            assign product = {product_sign, product_magnitude};
        end else begin : magnitude_path
            assign product = product_magnitude;
        end
    endgenerate

endmodule
