// One interpolation lane with its own kernel SRAM.
module sinc_lane #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              kernel_write,
  input  logic              kernel_select,
  input  logic [7:0]        kernel_address,
  input  logic [127:0]      kernel_data,
  input  logic [7:0]        kernel_read_address,
  input  logic [TAPS*8-1:0] taps,
  output logic [11:0]       point
);

  localparam int WIDTH = 24;
  localparam int ROWS = 8 * TAPS + 1;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two(ROWS);
  localparam int FIRST_LEVELS = LEVELS / 2;
  localparam int SPLIT_ROWS = rows_after(ROWS, FIRST_LEVELS);

  // Each signed product contributes -2^19 + 2^11 + 2^7 once its sign bits are
  // complemented, and 128 rounds the sum half up at bit 7.
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(TAPS * (2**11 + 2**7 - 2**19) + 128);

  // KERNEL SRAM
  logic         kernel_load;
  logic [127:0] kernel_word;

  assign kernel_load = kernel_write && kernel_select;

  sinc_sram u_kernel (
    .clk   (clk),
    .ce    (1'b1),
    .we    (kernel_load),
    .addr  (kernel_load ? kernel_address : kernel_read_address),
    .wdata (kernel_data),
    .rdata (kernel_word)
  );

  // TAP AND COEFFICIENT REGISTERS
  logic [TAPS*8-1:0]  sample_register;
  logic [TAPS*12-1:0] coefficient;

  always_ff @(posedge clk) begin
    sample_register <= taps;
    coefficient <= kernel_word[TAPS*12-1:0];
  end

  // PARTIAL PRODUCTS
  // Row 8t+i holds sample bit i of tap t times the coefficient, with the sign
  // terms complemented (Baugh-Wooley), so every row adds without extension.
  logic [WIDTH-1:0] product_rows [ROWS];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        product_rows[8*tap+bit_index] = '0;
        for (int coefficient_bit = 0; coefficient_bit < 12; coefficient_bit++) begin
          product_rows[8*tap+bit_index][bit_index+coefficient_bit] =
            (sample_register[8*tap+bit_index] & coefficient[12*tap+coefficient_bit])
            ^ ((bit_index == 7) != (coefficient_bit == 11));
        end
      end
    end
    product_rows[ROWS-1] = CONSTANT;
  end

  // CARRY-SAVE REDUCTION, CYCLE 5
  for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_first
    localparam int LEVEL_ROWS = rows_after(ROWS, level);

    logic [WIDTH-1:0] rows [LEVEL_ROWS];

    if (level == 0) begin : g_products
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = product_rows[row];
      end
    end else begin : g_compress
      localparam int TRIPLES = rows_after(ROWS, level - 1) / 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_first[level-1].rows[3*triple];
        assign b = g_first[level-1].rows[3*triple+1];
        assign c = g_first[level-1].rows[3*triple+2];
        assign rows[2*triple] = a ^ b ^ c;
        assign rows[2*triple+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 2 * TRIPLES; row < LEVEL_ROWS; row++) begin : g_pass
        assign rows[row] = g_first[level-1].rows[row+TRIPLES];
      end
    end
  end

  logic [WIDTH-1:0] split_register [SPLIT_ROWS];

  always_ff @(posedge clk) begin
    for (int row = 0; row < SPLIT_ROWS; row++) begin
      split_register[row] <= g_first[FIRST_LEVELS].rows[row];
    end
  end

  // CARRY-SAVE REDUCTION, CYCLE 6
  localparam int SECOND_LEVELS = LEVELS - FIRST_LEVELS;

  for (genvar level = 0; level <= SECOND_LEVELS; level++) begin : g_second
    localparam int LEVEL_ROWS = rows_after(SPLIT_ROWS, level);

    logic [WIDTH-1:0] rows [LEVEL_ROWS];

    if (level == 0) begin : g_split
      for (genvar row = 0; row < SPLIT_ROWS; row++) begin : g_row
        assign rows[row] = split_register[row];
      end
    end else begin : g_compress
      localparam int TRIPLES = rows_after(SPLIT_ROWS, level - 1) / 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_second[level-1].rows[3*triple];
        assign b = g_second[level-1].rows[3*triple+1];
        assign c = g_second[level-1].rows[3*triple+2];
        assign rows[2*triple] = a ^ b ^ c;
        assign rows[2*triple+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 2 * TRIPLES; row < LEVEL_ROWS; row++) begin : g_pass
        assign rows[row] = g_second[level-1].rows[row+TRIPLES];
      end
    end
  end

  // The bits below the rounding point only pass a carry on, so that carry is
  // found here (a + b >= 256 exactly when a > ~b) and the carry-propagate stage
  // is left with 16 bits.
  logic [WIDTH-9:0] sum_register;
  logic [WIDTH-9:0] carry_register;
  logic             low_carry;

  always_ff @(posedge clk) begin
    sum_register <= g_second[SECOND_LEVELS].rows[0][WIDTH-1:8];
    carry_register <= g_second[SECOND_LEVELS].rows[1][WIDTH-1:8];
    low_carry <= g_second[SECOND_LEVELS].rows[0][7:0] > ~g_second[SECOND_LEVELS].rows[1][7:0];
  end

  // CARRY-PROPAGATE ADD AND SATURATION, CYCLE 7
  logic [WIDTH-9:0] total;
  logic             in_range;

  assign total = sum_register + carry_register + (WIDTH-8)'(low_carry);
  assign in_range = (total[WIDTH-9:11] == '0) || (total[WIDTH-9:11] == '1);

  always_ff @(posedge clk) begin
    if (in_range) begin
      point <= total[11:0];
    end else if (total[WIDTH-9]) begin
      point <= 12'h800;
    end else begin
      point <= 12'h7ff;
    end
  end

endmodule
