// Shared twiddle table and narrowing arithmetic of the transforms and the MAC.
package ibfb_pkg;

  // TWIDDLES
  // floor(512 cos(2 pi k / 32) + 0.5). The sine is read from the same table,
  // -S[k] = C[k + 8], which is exact because no entry lies on a half.
  function automatic logic signed [10:0] cosine(input logic [4:0] index);
    case (index)
      5'd0:    return 11'sd512;
      5'd1:    return 11'sd502;
      5'd2:    return 11'sd473;
      5'd3:    return 11'sd426;
      5'd4:    return 11'sd362;
      5'd5:    return 11'sd284;
      5'd6:    return 11'sd196;
      5'd7:    return 11'sd100;
      5'd8:    return 11'sd0;
      5'd9:    return -11'sd100;
      5'd10:   return -11'sd196;
      5'd11:   return -11'sd284;
      5'd12:   return -11'sd362;
      5'd13:   return -11'sd426;
      5'd14:   return -11'sd473;
      5'd15:   return -11'sd502;
      5'd16:   return -11'sd512;
      5'd17:   return -11'sd502;
      5'd18:   return -11'sd473;
      5'd19:   return -11'sd426;
      5'd20:   return -11'sd362;
      5'd21:   return -11'sd284;
      5'd22:   return -11'sd196;
      5'd23:   return -11'sd100;
      5'd24:   return 11'sd0;
      5'd25:   return 11'sd100;
      5'd26:   return 11'sd196;
      5'd27:   return 11'sd284;
      5'd28:   return 11'sd362;
      5'd29:   return 11'sd426;
      5'd30:   return 11'sd473;
      default: return 11'sd502;
    endcase
  endfunction

  // AMPLITUDE NARROWING
  // Round half up, shift by 10 and saturate to s16. Every caller stays within
  // 2^30, so the rounding add cannot wrap in 32 bits.
  function automatic logic signed [15:0] round_saturate(input logic signed [31:0] value);
    logic signed [21:0] shifted;
    shifted = 22'((value + 32'sd512) >>> 10);
    if (shifted[21:15] == {7{shifted[21]}}) begin
      return shifted[15:0];
    end
    return shifted[21] ? -16'sd32768 : 16'sd32767;
  endfunction

  // WIDTHS
  function automatic int ceil_log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

endpackage
