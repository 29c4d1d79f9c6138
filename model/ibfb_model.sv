package ibfb_model;

  localparam int SLICES = 32;
  localparam int TAPS = 8;
  localparam int MAX_MODES = 5;
  localparam int TWIDDLE_ONE = 512;
  localparam int AMPLITUDE_SHIFT = 10;
  localparam int AMPLITUDE_WIDTH = 16;
  localparam int KICK_WIDTH = 14;
  localparam real PI = 3.14159265358979323846;

  typedef struct packed {
    longint re;
    longint im;
  } cplx_t;

  typedef int window_t[SLICES];
  typedef cplx_t modes_t[MAX_MODES];
  typedef cplx_t taps_t[TAPS];
  typedef int kicks_t[SLICES];

  // TWIDDLES

  function automatic int twiddle_cos(int mode, int slice);
    real angle;
    angle = 2.0 * PI * real'((mode * slice) % SLICES) / real'(SLICES);
    return $rtoi($floor(real'(TWIDDLE_ONE) * $cos(angle) + 0.5));
  endfunction

  function automatic int twiddle_sin(int mode, int slice);
    real angle;
    angle = 2.0 * PI * real'((mode * slice) % SLICES) / real'(SLICES);
    return $rtoi($floor(real'(TWIDDLE_ONE) * $sin(angle) + 0.5));
  endfunction

  // NARROWING

  // Half an LSB is added in 64 bits, so the add never overflows for any
  // shift up to 31.
  function automatic longint round_sat(longint value, int shift, int width);
    longint result;
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    result = value;
    if (shift > 0)
      result = (value + (64'sd1 <<< (shift - 1))) >>> shift;
    if (result > high)
      return high;
    if (result < low)
      return low;
    return result;
  endfunction

  function automatic cplx_t narrow(cplx_t value);
    cplx_t result;
    result.re = round_sat(value.re, AMPLITUDE_SHIFT, AMPLITUDE_WIDTH);
    result.im = round_sat(value.im, AMPLITUDE_SHIFT, AMPLITUDE_WIDTH);
    return result;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint field;
    field = value & ((64'sd1 <<< width) - 1);
    if (field >= (64'sd1 <<< (width - 1)))
      field -= (64'sd1 <<< width);
    return field;
  endfunction

  // FORWARD TRANSFORM

  function automatic cplx_t forward_bin(int mode, window_t x);
    cplx_t bin;
    bin = '0;
    for (int n = 0; n < SLICES; n++) begin
      bin.re += longint'(x[n]) * twiddle_cos(mode, n);
      bin.im -= longint'(x[n]) * twiddle_sin(mode, n);
    end
    return bin;
  endfunction

  function automatic cplx_t amplitude(int mode, window_t x);
    return narrow(forward_bin(mode, x));
  endfunction

  // MULTIPLY-ACCUMULATE

  function automatic cplx_t complex_product(cplx_t coefficient, cplx_t value);
    cplx_t product;
    product.re = coefficient.re * value.re - coefficient.im * value.im;
    product.im = coefficient.re * value.im + coefficient.im * value.re;
    return product;
  endfunction

  // Tap k enters the sum only when k is at most the history depth.
  function automatic cplx_t mac_sum(taps_t coefficient, taps_t history, int depth);
    cplx_t sum;
    cplx_t product;
    sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (k <= depth) begin
        product = complex_product(coefficient[k], history[k]);
        sum.re += product.re;
        sum.im += product.im;
      end
    end
    return sum;
  endfunction

  function automatic cplx_t filtered(taps_t coefficient, taps_t history, int depth);
    return narrow(mac_sum(coefficient, history, depth));
  endfunction

  // INVERSE TRANSFORM AND KICK

  function automatic longint inverse_sum(int modes, modes_t amplitude_in, int slice);
    longint sum;
    sum = 0;
    for (int m = 0; m < modes; m++)
      sum += amplitude_in[m].re * twiddle_cos(m, slice) - amplitude_in[m].im * twiddle_sin(m, slice);
    return sum;
  endfunction

  function automatic int kick(longint sum, int gain);
    return int'(round_sat(sum, gain, KICK_WIDTH));
  endfunction

  function automatic void bunch_kicks(int modes, modes_t amplitude_in, int gain, output kicks_t kicks);
    for (int n = 0; n < SLICES; n++)
      kicks[n] = kick(inverse_sum(modes, amplitude_in, n), gain);
  endfunction

endpackage
