// Forward 32-point DFT of each bunch window for the head-tail modes.
module ibfb_forward
  import ibfb_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [11:0]           slice_data,
  input  logic [5:0]            slice_number,
  input  logic                  reframe,
  input  logic                  narrow,
  output logic [MODES*32-1:0]   amplitude      // {imaginary, real} of A[m] per mode
);

  logic signed [11:0] input_slice;
  logic               input_window;
  logic               input_first;
  logic signed [11:0] product_slice;
  logic               product_window;
  logic               product_first;
  logic               accumulator_clk;
  logic               amplitude_clk;

  // INPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_slice <= '0;
      input_window <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_slice <= slice_data;
      input_window <= ~slice_number[5];
      input_first <= (slice_number == '0);
    end
  end

  // PRODUCT STAGE
  // A marker with PHASE 0 is seen only once its own slice is in the input
  // register, so that slice is marked as slice 0 here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_slice <= '0;
      product_window <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_slice <= input_slice;
      product_window <= input_window | reframe;
      product_first <= input_first | reframe;
    end
  end

  // CLOCK GATES
  ibfb_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_window),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  ibfb_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (narrow),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  // MODE 0
  // The mode 0 twiddles are 512 and 0, so only the slice sum is kept: it is
  // bits 27:9 of the real bin, and the imaginary bin is zero.
  logic signed [18:0] accumulator_mode0;
  logic signed [15:0] amplitude_mode0;
  logic signed [27:0] bin_mode0;

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_mode0 <= '0;
    end else if (product_first) begin
      accumulator_mode0 <= 19'(product_slice);
    end else begin
      accumulator_mode0 <= accumulator_mode0 + 19'(product_slice);
    end
  end

  assign bin_mode0 = {accumulator_mode0, 9'd0};

  always_ff @(posedge amplitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_mode0 <= '0;
    end else begin
      amplitude_mode0 <= round_saturate(32'(bin_mode0));
    end
  end

  assign amplitude[31:0] = {16'd0, amplitude_mode0};

  // MODES 1 AND UP
  // The twiddles are registered beside the slice, so that each multiplier
  // has its stage to itself. Slice 0 restarts the sums with its own
  // products, x times 512 and 0 for every mode, so its twiddles are unused.
  for (genvar m = 1; m < MODES; m++) begin : gen_mode
    logic signed [10:0] twiddle_real;
    logic signed [10:0] twiddle_imag;
    logic signed [22:0] product_real;
    logic signed [22:0] product_imag;
    logic signed [27:0] accumulator_real;
    logic signed [27:0] accumulator_imag;
    logic signed [15:0] amplitude_real;
    logic signed [15:0] amplitude_imag;
    logic signed [27:0] first_real;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        twiddle_real <= '0;
        twiddle_imag <= '0;
        product_real <= '0;
        product_imag <= '0;
      end else begin
        twiddle_real <= cosine(5'(m * slice_number[4:0]));
        twiddle_imag <= cosine(5'(m * slice_number[4:0] + 8));
        product_real <= input_slice * twiddle_real;
        product_imag <= input_slice * twiddle_imag;
      end
    end

    assign first_real = 28'(signed'({product_slice, 9'd0}));

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_real <= '0;
        accumulator_imag <= '0;
      end else if (product_first) begin
        accumulator_real <= first_real;
        accumulator_imag <= '0;
      end else begin
        accumulator_real <= accumulator_real + 28'(product_real);
        accumulator_imag <= accumulator_imag + 28'(product_imag);
      end
    end

    always_ff @(posedge amplitude_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude_real <= '0;
        amplitude_imag <= '0;
      end else begin
        amplitude_real <= round_saturate(32'(accumulator_real));
        amplitude_imag <= round_saturate(32'(accumulator_imag));
      end
    end

    assign amplitude[m*32 +: 32] = {amplitude_imag, amplitude_real};
  end

endmodule
