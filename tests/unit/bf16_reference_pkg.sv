// BF16 reference for testbenches

package bf16_reference_pkg;

  // Exact sum rounded once to nearest even
  function automatic logic [15:0] reference_add(input logic [15:0] a, input logic [15:0] b);
    logic         sign_a;
    logic         sign_b;
    logic [7:0]   exponent_a;
    logic [7:0]   exponent_b;
    logic [299:0] magnitude_a;
    logic [299:0] magnitude_b;
    logic [299:0] magnitude;
    logic [299:0] remainder;
    logic [299:0] half;
    logic         sign;
    int           top;
    int           shift;
    int           exponent;
    logic [8:0]   mantissa;

    sign_a = a[15];
    sign_b = b[15];
    exponent_a = a[14:7];
    exponent_b = b[14:7];

    // Apply the special cases
    if ((exponent_a == 8'hFF && a[6:0] != 0) || (exponent_b == 8'hFF && b[6:0] != 0)) begin
      return 16'h7FC0;
    end
    if (exponent_a == 8'hFF && exponent_b == 8'hFF) begin
      return (sign_a == sign_b) ? a : 16'h7FC0;
    end
    if (exponent_a == 8'hFF) begin
      return a;
    end
    if (exponent_b == 8'hFF) begin
      return b;
    end

    // Scale both operands by 2^133 into integers
    magnitude_a = 300'({exponent_a != 0, a[6:0]}) << ((exponent_a == 0) ? 0 : exponent_a - 1);
    magnitude_b = 300'({exponent_b != 0, b[6:0]}) << ((exponent_b == 0) ? 0 : exponent_b - 1);

    // Add exactly
    if (sign_a == sign_b) begin
      magnitude = magnitude_a + magnitude_b;
      sign = sign_a;
    end else if (magnitude_a > magnitude_b) begin
      magnitude = magnitude_a - magnitude_b;
      sign = sign_a;
    end else begin
      magnitude = magnitude_b - magnitude_a;
      sign = sign_b;
    end
    if (magnitude == 0) begin
      return {sign_a & sign_b, 15'd0};
    end

    // Find the leading one
    top = 0;
    for (int position = 0; position < 300; position++) begin
      if (magnitude[position]) begin
        top = position;
      end
    end
    if (top <= 6) begin
      return {sign, 8'd0, magnitude[6:0]};
    end

    // Round the significand
    exponent = top - 6;
    shift = top - 7;
    mantissa = 9'(magnitude >> shift);
    if (shift > 0) begin
      remainder = magnitude & ((300'd1 << shift) - 300'd1);
      half = 300'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0])) begin
        mantissa = mantissa + 9'd1;
      end
    end
    if (mantissa == 9'd256) begin
      mantissa = 9'd128;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {sign, 8'hFF, 7'd0};
    end
    return {sign, 8'(exponent), mantissa[6:0]};
  endfunction

  // Draw an operand with every class likely
  function automatic logic [15:0] random_operand();
    logic [7:0] exponent;
    logic [6:0] fraction;
    int         pick;

    pick = $urandom_range(0, 15);
    case (pick)
      0: exponent = 8'd0;
      1: exponent = 8'hFF;
      2: exponent = 8'd1;
      3: exponent = 8'd254;
      4: exponent = 8'(120 + $urandom_range(0, 15));
      5: exponent = 8'($urandom_range(1, 12));
      6: exponent = 8'($urandom_range(243, 254));
      default: exponent = 8'($urandom);
    endcase
    pick = $urandom_range(0, 7);
    case (pick)
      0: fraction = 7'd0;
      1: fraction = 7'h7F;
      2: fraction = 7'd1;
      default: fraction = 7'($urandom);
    endcase
    return {1'($urandom), exponent, fraction};
  endfunction

  // Pair the second operand near the first to provoke cancellation
  function automatic logic [15:0] near_operand(input logic [15:0] a);
    logic [15:0] b;
    int          offset;

    offset = $urandom_range(0, 4) - 2;
    b = a;
    b[15] = ~a[15];
    b[14:7] = 8'(int'(a[14:7]) + offset);
    if ($urandom_range(0, 1) == 1) begin
      b[6:0] = 7'($urandom);
    end
    return b;
  endfunction

endpackage
