// Column normalizer

module col_norm (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   test_en,

  input  logic                   col_valid,
  input  logic [11:0][1:0][29:0] col_w,
  input  logic [1:0]             col_region,
  input  logic [1:0]             col_layer,
  input  logic [5:0]             col_f,
  input  logic [2:0]             col_n_layers,

  output logic                   wr_valid,
  output logic [1:0]             wr_region,
  output logic [8:0]             wr_offset,
  output logic [7:0]             wr_column,
  output logic                   wr_zero,
  output logic [127:0]           wr_data,
  output logic                   zero_column
);

  typedef struct packed {
    logic [4:0] block_shift;
    logic [1:0] region;
    logic [5:0] f;
    logic [1:0] layer;
    logic [2:0] layers;
  } entry_t;

  typedef struct packed {
    logic [1:0] region;
    logic [7:0] column;
  } place_t;

  typedef struct packed {
    logic        zero;
    logic [1:0]  energy_shift;
    logic [15:0] mantissa;
    logic [15:0] seed;
    logic [16:0] square;
  } seed_t;

  typedef struct packed {
    logic [24:0] sum;
    logic [24:0] carry;
  } check_t;

  typedef struct packed {
    logic        zero;
    logic [1:0]  energy_shift;
    logic [31:0] sum;
    logic [31:0] carry;
  } step_t;

  typedef struct packed {
    logic        zero;
    logic [1:0]  energy_shift;
    logic [8:0]  booth_one;
    logic [8:0]  booth_two;
    logic [8:0]  booth_neg;
    place_t      place;
  } scale_t;

  typedef struct packed {
    logic       zero;
    logic [1:0] energy_shift;
    logic [1:0] region;
    logic [7:0] column;
    logic [8:0] offset;
  } beat_t;

  typedef struct packed {
    beat_t            beat;
    logic [7:0][17:0] sum;
    logic [7:0][17:0] carry;
    logic [7:0]       low_carry;
  } product_t;

  typedef struct packed {
    logic [1:0]   region;
    logic [8:0]   offset;
    logic [7:0]   column;
    logic         zero;
    logic [127:0] data;
  } write_t;

  logic rst_q;

  logic [15:1]       valid_q;
  logic [15:0]       column_at;
  logic [13:0]       group_load;
  logic [1:0]        entry_beat;
  logic [1:0]        total_beat;
  logic [1:0]        product_beat;

  logic [28:0]       magnitude;
  logic [28:0]       above;
  logic [28:0]       leading;
  logic [4:0]        block_shift;
  entry_t            entry_d;
  entry_t            entry_q;
  logic [7:0][29:0]  group_d;
  logic [7:0][29:0]  group_q;

  logic [7:0][15:0]  scaled_d;
  logic [7:0][15:0]  delay_q [1:11];

  logic [7:0][8:0][31:0] square_rows;
  logic [3:0][31:0]  pair_sum_d;
  logic [3:0][31:0]  pair_carry_d;
  logic [3:0][31:0]  pair_sum_q;
  logic [3:0][31:0]  pair_carry_q;
  logic [9:0][34:0]  total_rows;
  logic [34:0]       total_sum_d;
  logic [34:0]       total_carry_d;
  logic [34:0]       total_sum_q;
  logic [34:0]       total_carry_q;
  logic [34:0]       energy_d;
  logic [34:0]       energy_q;

  place_t            place3_d;
  place_t            place3_q;
  place_t            place6_q;
  place_t            place9_q;

  logic [35:0]       energy;
  logic [16:0]       square_table [256];
  seed_t             seed_d;
  seed_t             seed_q;
  logic [16:0][24:0] check_rows;
  check_t            check_d;
  check_t            check_q;
  logic [8:0]        check_bits_d;
  logic [8:0]        check_bits_q;
  logic [10:0][31:0] step_rows;
  step_t             step_d;
  step_t             step_q;
  logic [15:0]       estimate;
  scale_t            scale_d;
  scale_t            scale_q;

  logic [17:0]       estimate_bits;
  logic [7:0][11:0][32:0] product_rows;
  logic [7:0][32:0]  product_sum;
  logic [7:0][32:0]  product_carry;
  product_t          product_d;
  product_t          product_q;
  write_t            write_d;
  write_t            write_q;

  // Register the unit reset
  always_ff @(posedge clk) begin
    rst_q <= ~rst_sync_n;
  end

  // Track columns by their age in cycles
  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[14:1], col_valid};
    end
  end

  assign column_at = {valid_q, col_valid};

  // Judge the unit's state only once a reset has acted since the test enable
  // was last high: in shift the registers follow no function
  logic checks_q;

  always_ff @(posedge clk) begin
    if (test_en) begin
      checks_q <= 1'b0;
    end else if (rst_q) begin
      checks_q <= 1'b1;
    end
  end

  // Check that columns come at least three cycles apart
  always_ff @(posedge clk) begin
    if (checks_q && !test_en && !rst_q && col_valid) begin
      assert (valid_q[2:1] == 2'b00);
    end
  end

  // Load stage s with beat j of the column that entered s + j cycles ago
  for (genvar stage = 0; stage < 14; stage++) begin : g_group
    assign group_load[stage] = |column_at[stage+2:stage];
  end

  assign entry_beat   = column_at[1] ? 2'd1 : (column_at[2] ? 2'd2 : 2'd0);
  assign total_beat   = column_at[4] ? 2'd1 : (column_at[5] ? 2'd2 : 2'd0);
  assign product_beat = column_at[13] ? 2'd1 : (column_at[14] ? 2'd2 : 2'd0);

  // OR the magnitudes of the column
  always_comb begin
    magnitude = '0;
    for (int beam = 0; beam < 12; beam++) begin
      for (int part = 0; part < 2; part++) begin
        magnitude = magnitude | (col_w[beam][part][28:0] ^ {29{col_w[beam][part][29]}});
      end
    end
  end

  // Find the leading one, taking an all-zero column as position 0
  always_comb begin
    for (int bit_index = 0; bit_index < 29; bit_index++) begin
      above[bit_index] = |(magnitude >> (bit_index + 1));
    end
    leading = {magnitude[28:1], 1'b1} & ~above;
    block_shift = '0;
    for (int bit_index = 0; bit_index < 29; bit_index++) begin
      if (leading[bit_index]) begin
        block_shift = block_shift | 5'(28 - bit_index);
      end
    end
  end

  assign entry_d.block_shift = block_shift;
  assign entry_d.region      = col_region;
  assign entry_d.f           = col_f;
  assign entry_d.layer       = col_layer;
  assign entry_d.layers      = col_n_layers;

  col_stage #(.WIDTH($bits(entry_t))) u_entry (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[0]), .d (entry_d), .q (entry_q)
  );

  // Take one beat of sums a cycle. The core holds col_w for only three cycles from col_valid,
  // because its next snapshot can follow at once.
  always_comb begin
    for (int beam = 0; beam < 4; beam++) begin
      for (int part = 0; part < 2; part++) begin
        group_d[2*beam+part] = col_w[4*entry_beat+beam][part];
      end
    end
  end

  col_stage #(.WIDTH(240)) u_group (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (group_load[0]), .d (group_d), .q (group_q)
  );

  // Shift the beat to the block exponent and keep the top sixteen bits
  always_comb begin
    for (int value = 0; value < 8; value++) begin
      scaled_d[value] = 16'((group_q[value] << entry_q.block_shift) >> 14);
    end
  end

  col_stage #(.WIDTH(128)) u_scaled (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (group_load[1]), .d (scaled_d), .q (delay_q[1])
  );

  // Hold the scaled values until the estimate is ready
  for (genvar stage = 2; stage < 12; stage++) begin : g_delay
    col_stage #(.WIDTH(128)) u_delay (
      .clk (clk), .reset (rst_q), .test_en (test_en), .load (group_load[stage]), .d (delay_q[stage-1]),
      .q (delay_q[stage])
    );
  end

  // Fold each square as u^2 + s (2u + 1), with u the low fifteen bits inverted when the value
  // is negative. Rows i and i + 8 of the folded square do not overlap, so they share a row.
  always_comb begin
    for (int value = 0; value < 8; value++) begin
      logic        sign;
      logic [14:0] magnitude_bits;
      sign           = delay_q[1][value][15];
      magnitude_bits = delay_q[1][value][14:0] ^ {15{sign}};
      for (int row = 0; row < 8; row++) begin
        square_rows[value][row] = '0;
        for (int half = 0; half < 2; half++) begin
          int index;
          index = row + 8 * half;
          if (index < 15 && magnitude_bits[index]) begin
            square_rows[value][row] = square_rows[value][row]
                                    | (32'(magnitude_bits >> (index + 1)) << (2 * index + 2))
                                    | (32'd1 << (2 * index));
          end
        end
      end
      square_rows[value][8] = sign ? {16'd0, magnitude_bits, 1'b1} : '0;
    end
  end

  // Reduce the squares of each pair to carry-save form
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    col_csa #(.ROWS(18), .WIDTH(32)) u_csa (
      .rows  ({square_rows[2*pair+1], square_rows[2*pair]}),
      .sum   (pair_sum_d[pair]),
      .carry (pair_carry_d[pair])
    );
  end

  col_stage #(.WIDTH(256)) u_pair (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (group_load[2]),
    .d ({pair_sum_d, pair_carry_d}), .q ({pair_sum_q, pair_carry_q})
  );

  // Accumulate the column energy in carry-save form over its three beats
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      total_rows[2*pair]   = 35'(pair_sum_q[pair]);
      total_rows[2*pair+1] = 35'(pair_carry_q[pair]);
    end
    total_rows[8] = total_beat == 2'd0 ? '0 : total_sum_q;
    total_rows[9] = total_beat == 2'd0 ? '0 : total_carry_q;
  end

  col_csa #(.ROWS(10), .WIDTH(35)) u_total (
    .rows  (total_rows),
    .sum   (total_sum_d),
    .carry (total_carry_d)
  );

  col_stage #(.WIDTH(70)) u_total_stage (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (group_load[3]),
    .d ({total_sum_d, total_carry_d}), .q ({total_sum_q, total_carry_q})
  );

  // Resolve the energy after the last beat
  assign energy_d = total_sum_q + total_carry_q;

  col_stage #(.WIDTH(35)) u_energy (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[6]), .d (energy_d), .q (energy_q)
  );

  // Place the column in its region
  assign place3_d.region = entry_q.region;
  assign place3_d.column = 8'(entry_q.f * entry_q.layers) + 8'(entry_q.layer);

  col_stage #(.WIDTH($bits(place_t))) u_place3 (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[3]), .d (place3_d), .q (place3_q)
  );

  col_stage #(.WIDTH($bits(place_t))) u_place6 (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[6]), .d (place3_q), .q (place6_q)
  );

  col_stage #(.WIDTH($bits(place_t))) u_place9 (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[9]), .d (place6_q), .q (place9_q)
  );

  // Build the seed square table from the seed table
  for (genvar index = 0; index < 256; index++) begin : g_square
    localparam longint unsigned Seed = 64'(pcr_tables_pkg::rsq_table(8'(index)));
    assign square_table[index] = 17'((Seed * Seed) >> 15);
  end

  // Normalize the energy and look up the seed
  assign energy = {1'b0, energy_q};

  always_comb begin
    seed_d.zero = energy == '0;
    if (energy[35:34] != 2'd0) begin
      seed_d.energy_shift = 2'd0;
      seed_d.mantissa     = energy[35:20];
    end else if (energy[33:32] != 2'd0) begin
      seed_d.energy_shift = 2'd1;
      seed_d.mantissa     = energy[33:18];
    end else if (energy[31:30] != 2'd0) begin
      seed_d.energy_shift = 2'd2;
      seed_d.mantissa     = energy[31:16];
    end else begin
      seed_d.energy_shift = 2'd3;
      seed_d.mantissa     = energy[29:14];
    end
    seed_d.seed   = pcr_tables_pkg::rsq_table(seed_d.mantissa[15:8]);
    seed_d.square = square_table[seed_d.mantissa[15:8]];
  end

  col_stage #(.WIDTH($bits(seed_t))) u_seed (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[7]), .d (seed_d), .q (seed_q)
  );

  // Report a zero column
  always_ff @(posedge clk) begin
    if (rst_q) begin
      zero_column <= 1'b0;
    end else begin
      zero_column <= column_at[7] & seed_d.zero;
    end
  end

  // Multiply the mantissa by the seed square, keeping 25 bits
  always_comb begin
    for (int row = 0; row < 17; row++) begin
      check_rows[row] = seed_q.square[row] ? 25'(seed_q.mantissa) << row : '0;
    end
  end

  col_csa #(.ROWS(17), .WIDTH(25)) u_check_csa (
    .rows  (check_rows),
    .sum   (check_d.sum),
    .carry (check_d.carry)
  );

  col_stage #(.WIDTH($bits(check_t))) u_check (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[8]), .d (check_d), .q (check_q)
  );

  // Keep v = (m u2) >> 16 modulo 512. It lies within 32513 to 33019 for every seed, so the
  // correction e = 3 x 2^15 - v - 2^16 is these nine bits negated and read as signed.
  assign check_bits_d = 9'((check_q.sum + check_q.carry) >> 16);

  col_stage #(.WIDTH(9)) u_check_bits (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[9]), .d (check_bits_d), .q (check_bits_q)
  );

  // Form y1 x 2^16 = y0 x 2^16 + y0 e in carry-save form. Each negative row -(y0 << i) is
  // written as its complement plus bit i, and row 9 collects those bits.
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      step_rows[row] = check_bits_q[row] ? ~32'(seed_q.seed) << row : '0;
    end
    step_rows[8]  = check_bits_q[8] ? 32'(seed_q.seed) << 8 : '0;
    step_rows[9]  = 32'(check_bits_q[7:0]);
    step_rows[10] = 32'(seed_q.seed) << 16;
  end

  col_csa #(.ROWS(11), .WIDTH(32)) u_step_csa (
    .rows  (step_rows),
    .sum   (step_d.sum),
    .carry (step_d.carry)
  );

  assign step_d.zero         = seed_q.zero;
  assign step_d.energy_shift = seed_q.energy_shift;

  col_stage #(.WIDTH($bits(step_t))) u_step (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[10]), .d (step_d), .q (step_q)
  );

  // Resolve the estimate y1
  assign estimate             = 16'((step_q.sum + step_q.carry) >> 16);
  assign scale_d.zero         = step_q.zero;
  assign scale_d.energy_shift = step_q.energy_shift;

  // Recode the estimate into radix-4 digits once a column
  assign estimate_bits = {2'b00, estimate};

  for (genvar digit = 0; digit < 9; digit++) begin : g_booth
    logic high;
    logic middle;
    logic low;
    assign high   = estimate_bits[2*digit+1];
    assign middle = estimate_bits[2*digit];
    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_rest
      assign low = estimate_bits[2*digit-1];
    end
    assign scale_d.booth_one[digit] = middle ^ low;
    assign scale_d.booth_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign scale_d.booth_neg[digit] = high & ~(middle & low);
  end

  assign scale_d.place = place9_q;

  col_stage #(.WIDTH($bits(scale_t))) u_scale (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (column_at[11]), .d (scale_d), .q (scale_q)
  );

  // Multiply each value by the recoded estimate in carry-save form, with the rounding bit of
  // shift 18 - k. Each digit row holds its sign bit inverted, and the last row takes back the
  // 2^16 that each inversion adds.
  always_comb begin
    logic [32:0] negate_bits;
    negate_bits = '0;
    for (int digit = 0; digit < 9; digit++) begin
      negate_bits[2*digit] = scale_q.booth_neg[digit];
    end
    for (int value = 0; value < 8; value++) begin
      logic [16:0] single;
      single = {delay_q[11][value][15], delay_q[11][value]};
      for (int digit = 0; digit < 9; digit++) begin
        logic [16:0] chosen;
        if (scale_q.booth_one[digit]) begin
          chosen = single;
        end else if (scale_q.booth_two[digit]) begin
          chosen = {single[15:0], 1'b0};
        end else begin
          chosen = '0;
        end
        chosen = chosen ^ {17{scale_q.booth_neg[digit]}};
        product_rows[value][digit] = 33'({~chosen[16], chosen[15:0]}) << (2 * digit);
      end
      product_rows[value][9]  = negate_bits;
      product_rows[value][10] = 33'd1 << (5'd17 - 5'(scale_q.energy_shift));
      product_rows[value][11] = 33'h0aaab0000;
    end
  end

  // Keep the rows from bit 15 up, with the carry out of the bits below
  for (genvar value = 0; value < 8; value++) begin : g_product
    col_csa #(.ROWS(12), .WIDTH(33)) u_csa (
      .rows  (product_rows[value]),
      .sum   (product_sum[value]),
      .carry (product_carry[value])
    );

    assign product_d.sum[value]       = product_sum[value][32:15];
    assign product_d.carry[value]     = product_carry[value][32:15];
    assign product_d.low_carry[value] = 1'((16'(product_sum[value][14:0])
                                          + 16'(product_carry[value][14:0])) >> 15);
  end

  assign product_d.beat.zero         = scale_q.zero;
  assign product_d.beat.energy_shift = scale_q.energy_shift;
  assign product_d.beat.region       = scale_q.place.region;
  assign product_d.beat.column       = scale_q.place.column;
  assign product_d.beat.offset       = 9'(3 * scale_q.place.column) + 9'(product_beat);

  col_stage #(.WIDTH($bits(product_t))) u_product (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (group_load[12]), .d (product_d), .q (product_q)
  );

  // Add the rows, finish the shift and saturate
  always_comb begin
    for (int value = 0; value < 8; value++) begin
      logic signed [17:0] rounded;
      logic signed [17:0] weight;
      rounded = product_q.sum[value] + product_q.carry[value] + 18'(product_q.low_carry[value]);
      weight  = rounded >>> (2'd3 - product_q.beat.energy_shift);
      if (weight > 18'sd32767) begin
        write_d.data[16*value+:16] = 16'sd32767;
      end else if (weight < -18'sd32767) begin
        write_d.data[16*value+:16] = -16'sd32767;
      end else begin
        write_d.data[16*value+:16] = weight[15:0];
      end
    end
    write_d.region = product_q.beat.region;
    write_d.offset = product_q.beat.offset;
    write_d.column = product_q.beat.column;
    write_d.zero   = product_q.beat.zero;
  end

  col_stage #(.WIDTH($bits(write_t))) u_write (
    .clk (clk), .reset (rst_q), .test_en (test_en), .load (group_load[13]), .d (write_d), .q (write_q)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= group_load[13];
    end
  end

  assign wr_region = write_q.region;
  assign wr_offset = write_q.offset;
  assign wr_column = write_q.column;
  assign wr_zero   = write_q.zero;
  assign wr_data   = write_q.data;

endmodule
