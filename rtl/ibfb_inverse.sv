// Inverse transform of the filtered modes into the 32 kick slices of a bunch.
module ibfb_inverse
  import ibfb_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic signed [15:0]  filtered_real,
  input  logic signed [15:0]  filtered_imag,
  input  logic [MODES-1:0]    filtered_load,
  input  logic [4:0]          gain,
  input  logic                gain_load,
  input  logic                start,
  input  logic                kick_enable,
  output logic [13:0]         kick_data,
  output logic                kick_valid
);

  localparam int TERMS = 2 * MODES - 1;
  localparam int LEFT_WIDTH = 27 + ceil_log2(MODES);
  localparam int RIGHT_WIDTH = 27 + ceil_log2(MODES - 1);
  localparam int SUM_WIDTH = 27 + ceil_log2(2 * MODES);
  localparam int ROUND_WIDTH = SUM_WIDTH + 2;   // half an LSB at GAIN 31 fits

  logic [4:0]                   kick_gain;
  logic [4:0]                   twiddle_index;     // kick slice whose twiddles load next
  logic                         advance;
  logic                         twiddle_valid;
  logic                         product_valid;
  logic                         tree_valid;
  logic                         sum_valid;
  logic                         pipeline_clk;
  logic signed [26:0]           terms [TERMS];
  logic signed [LEFT_WIDTH-1:0] left_next;
  logic signed [RIGHT_WIDTH-1:0] right_next;
  logic signed [ROUND_WIDTH-1:0] rounding;
  logic signed [LEFT_WIDTH-1:0] tree_left;
  logic signed [RIGHT_WIDTH-1:0] tree_right;
  logic signed [ROUND_WIDTH-1:0] tree_sum;
  logic signed [ROUND_WIDTH-1:0] shifted;
  logic signed [13:0]           saturated;
  logic                         kick_next;

  // GAIN
  // Sampled with the bunch's first tap-0 operand and held through its kicks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_gain <= '0;
    end else if (gain_load) begin
      kick_gain <= gain;
    end
  end

  // SLICE COUNT
  // The index rests at zero, so the start needs no load of the count
  assign advance = start | (twiddle_index != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_index <= '0;
      twiddle_valid <= 1'b0;
      product_valid <= 1'b0;
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      twiddle_index <= twiddle_index + 5'(advance);
      twiddle_valid <= advance;
      product_valid <= twiddle_valid;
      tree_valid <= product_valid;
      sum_valid <= tree_valid;
    end
  end

  ibfb_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance | twiddle_valid | product_valid | tree_valid),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // MODE 0
  // C[0][n] is 512 and S[0][n] is 0, so mode 0 adds its shifted real part
  logic amplitude_mode0_clk;
  logic signed [15:0] amplitude_mode0;

  ibfb_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (filtered_load[0]),
    .test_enable (scan_en),
    .gated_clk   (amplitude_mode0_clk)
  );

  always_ff @(posedge amplitude_mode0_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_mode0 <= '0;
    end else begin
      amplitude_mode0 <= filtered_real;
    end
  end

  assign terms[0] = 27'(signed'({amplitude_mode0, 9'd0}));

  // MODES 1 AND UP
  // The twiddles are registered a stage ahead, so that each multiplier has
  // its stage to itself.
  for (genvar m = 1; m < MODES; m++) begin : gen_mode
    logic               amplitude_clk;
    logic signed [15:0] amplitude_real;
    logic signed [15:0] amplitude_imag;
    logic signed [10:0] twiddle_real;
    logic signed [10:0] twiddle_imag;
    logic signed [26:0] product_real;
    logic signed [26:0] product_imag;

    ibfb_clock_gate u_amplitude_gate (
      .clk         (clk),
      .enable      (filtered_load[m]),
      .test_enable (scan_en),
      .gated_clk   (amplitude_clk)
    );

    always_ff @(posedge amplitude_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude_real <= '0;
        amplitude_imag <= '0;
      end else begin
        amplitude_real <= filtered_real;
        amplitude_imag <= filtered_imag;
      end
    end

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        twiddle_real <= '0;
        twiddle_imag <= '0;
        product_real <= '0;
        product_imag <= '0;
      end else begin
        twiddle_real <= cosine(5'(m * twiddle_index));
        twiddle_imag <= cosine(5'(m * twiddle_index + 8));
        product_real <= amplitude_real * twiddle_real;
        product_imag <= amplitude_imag * twiddle_imag;
      end
    end

    assign terms[2*m-1] = product_real;
    assign terms[2*m] = product_imag;
  end

  // ADDER TREE
  // Two register stages: each half of the terms, then the total with the
  // rounding constant of the gain.
  always_comb begin
    left_next = '0;
    for (int t = 0; t < MODES; t++) begin
      left_next = left_next + LEFT_WIDTH'(terms[t]);
    end
    right_next = '0;
    for (int t = MODES; t < TERMS; t++) begin
      right_next = right_next + RIGHT_WIDTH'(terms[t]);
    end
    rounding = '0;
    if (kick_gain != '0) begin
      rounding = ROUND_WIDTH'(1) << (kick_gain - 5'd1);
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_left <= '0;
      tree_right <= '0;
      tree_sum <= '0;
    end else begin
      tree_left <= left_next;
      tree_right <= right_next;
      tree_sum <= ROUND_WIDTH'(tree_left) + ROUND_WIDTH'(tree_right) + rounding;
    end
  end

  // KICK REGISTER
  assign shifted = tree_sum >>> kick_gain;
  assign kick_next = sum_valid & (kick_valid | kick_enable);

  always_comb begin
    if (shifted[ROUND_WIDTH-1:13] == {(ROUND_WIDTH - 13){shifted[ROUND_WIDTH-1]}}) begin
      saturated = shifted[13:0];
    end else begin
      saturated = shifted[ROUND_WIDTH-1] ? -14'sd8192 : 14'sd8191;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_valid <= 1'b0;
      kick_data <= '0;
    end else begin
      kick_valid <= kick_next;
      kick_data <= kick_next ? saturated : '0;
    end
  end

endmodule
