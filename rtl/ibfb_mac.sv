// Shared complex multiply-accumulate of the per-mode history filters.
module ibfb_mac
  import ibfb_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   operation_load,
  input  logic [2:0]             operation_mode,
  input  logic [2:0]             operation_tap,
  input  logic                   first_bunch,
  input  logic [2:0]             depth,
  input  logic [MODES*32-1:0]    current_amplitude,    // A[m] of this turn, for tap 0
  input  logic [MODES*32-1:0]    history_amplitude,    // bank read data, for taps 1 to 7
  input  logic [MODES*8*24-1:0]  coefficients,
  output logic signed [15:0]     filtered_real,
  output logic signed [15:0]     filtered_imag,
  output logic [MODES-1:0]       filtered_load
);

  logic [31:0]        amplitude_word;
  logic [23:0]        coefficient_word;
  logic               operand_clk;
  logic               product_clk;
  logic               accumulator_clk;

  logic               operand_valid;
  logic [2:0]         operand_mode;
  logic               operand_tap0;
  logic               operand_first;
  logic               operand_last;
  logic               operand_use;
  logic               operand_zero;
  logic signed [15:0] operand_amplitude_real;
  logic signed [15:0] operand_amplitude_imag;
  logic signed [11:0] operand_coefficient_real;
  logic signed [11:0] operand_coefficient_imag;

  logic               product_valid;
  logic [2:0]         product_mode;
  logic               product_tap0;
  logic               product_first;
  logic               product_last;
  logic               product_use;
  logic               product_zero;
  logic signed [27:0] product_rr;            // hr Ar
  logic signed [27:0] product_ii;            // hi Ai
  logic signed [27:0] product_ri;            // hr Ai
  logic signed [27:0] product_ir;            // hi Ar

  logic signed [31:0] accumulator_real;
  logic signed [31:0] accumulator_imag;
  logic signed [31:0] base_real;
  logic signed [31:0] base_imag;
  logic signed [31:0] sum_real;
  logic signed [31:0] sum_imag;
  logic [63:0]        partial_modes [MODES];   // {imaginary, real} per mode

  // OPERAND SELECT
  always_comb begin
    amplitude_word = '0;
    for (int m = 0; m < MODES; m++) begin
      if (operation_mode == 3'(m)) begin
        amplitude_word = (operation_tap == '0) ? current_amplitude[m*32 +: 32] : history_amplitude[m*32 +: 32];
      end
    end
    coefficient_word = '0;
    for (int e = 0; e < MODES * 8; e++) begin
      if ({operation_mode, operation_tap} == 6'(e)) begin
        coefficient_word = coefficients[e*24 +: 24];
      end
    end
  end

  // CLOCK GATES
  // Each stage loads only with an operation, so no stale operand moves on
  ibfb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operation_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ibfb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ibfb_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // VALID FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      filtered_load <= '0;
    end else begin
      operand_valid <= operation_load;
      product_valid <= operand_valid;
      for (int m = 0; m < MODES; m++) begin
        filtered_load[m] <= product_valid & product_tap0 & (product_mode == 3'(m));
      end
    end
  end

  // OPERAND STAGE
  // A tap above the history depth is read but not accumulated, so an unwritten
  // row never reaches the sum.
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_mode <= '0;
      operand_tap0 <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_use <= 1'b0;
      operand_zero <= 1'b0;
      operand_amplitude_real <= '0;
      operand_amplitude_imag <= '0;
      operand_coefficient_real <= '0;
      operand_coefficient_imag <= '0;
    end else begin
      operand_mode <= operation_mode;
      operand_tap0 <= (operation_tap == 3'd0);
      operand_first <= (operation_tap == 3'd1);
      operand_last <= (operation_tap == 3'd7);
      operand_use <= (operation_tap <= depth);
      operand_zero <= first_bunch;
      operand_amplitude_real <= amplitude_word[15:0];
      operand_amplitude_imag <= amplitude_word[31:16];
      operand_coefficient_real <= coefficient_word[11:0];
      operand_coefficient_imag <= coefficient_word[23:12];
    end
  end

  // PRODUCT STAGE
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_mode <= '0;
      product_tap0 <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_use <= 1'b0;
      product_zero <= 1'b0;
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
    end else begin
      product_mode <= operand_mode;
      product_tap0 <= operand_tap0;
      product_first <= operand_first;
      product_last <= operand_last;
      product_use <= operand_use;
      product_zero <= operand_zero;
      product_rr <= operand_coefficient_real * operand_amplitude_real;
      product_ii <= operand_coefficient_imag * operand_amplitude_imag;
      product_ri <= operand_coefficient_real * operand_amplitude_imag;
      product_ir <= operand_coefficient_imag * operand_amplitude_real;
    end
  end

  // ACCUMULATE
  // Tap 0 adds the partial sum of its mode, or zero for the first bunch of a
  // run. Taps 1 to 7 build the next bunch's partial sum from zero.
  always_comb begin
    base_real = '0;
    base_imag = '0;
    if (product_tap0) begin
      if (!product_zero) begin
        for (int m = 0; m < MODES; m++) begin
          if (product_mode == 3'(m)) begin
            base_real = partial_modes[m][31:0];
            base_imag = partial_modes[m][63:32];
          end
        end
      end
    end else if (!product_first) begin
      base_real = accumulator_real;
      base_imag = accumulator_imag;
    end
    sum_real = base_real;
    sum_imag = base_imag;
    if (product_use) begin
      sum_real = base_real + 32'(product_rr) - 32'(product_ii);
      sum_imag = base_imag + 32'(product_ri) + 32'(product_ir);
    end
  end

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_real <= '0;
      accumulator_imag <= '0;
    end else begin
      accumulator_real <= sum_real;
      accumulator_imag <= sum_imag;
    end
  end

  // PARTIAL SUMS
  // Mode 0 keeps no imaginary part: its amplitude is real and its filtered
  // imaginary part meets a zero twiddle in the inverse transform.
  logic               partial_mode0_clk;
  logic signed [31:0] partial_mode0;

  ibfb_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid & product_last & (product_mode == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (partial_mode0_clk)
  );

  always_ff @(posedge partial_mode0_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_mode0 <= '0;
    end else begin
      partial_mode0 <= sum_real;
    end
  end

  assign partial_modes[0] = {32'd0, partial_mode0};

  for (genvar m = 1; m < MODES; m++) begin : gen_mode
    logic               partial_clk;
    logic signed [31:0] partial_real;
    logic signed [31:0] partial_imag;

    ibfb_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (product_valid & product_last & (product_mode == 3'(m))),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_real <= '0;
        partial_imag <= '0;
      end else begin
        partial_real <= sum_real;
        partial_imag <= sum_imag;
      end
    end

    assign partial_modes[m] = {partial_imag, partial_real};
  end

  // FILTERED AMPLITUDE
  assign filtered_real = round_saturate(accumulator_real);
  assign filtered_imag = round_saturate(accumulator_imag);

endmodule
