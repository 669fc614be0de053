// Checksum and tolerance reference for testbenches

package checksum_reference_pkg;

  // Sign, exponent and 32-bit mantissa
  typedef logic [42:0] ext_t;

  // Exponent and 16-bit significand
  typedef logic [25:0] tol_t;

  typedef struct {
    longint total;
    int     exponent;
    bit     special;
  } beat_checksum_t;

  // Position of the leading one, or -1 for zero
  function automatic int leading_one(input longint value);
    for (int position = 62; position >= 0; position--) begin
      if (value[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Weight of element i as a power of two, rounded up
  function automatic int weight_log(input int i);
    if (i == 0) begin
      return 0;
    end
    if (i == 1) begin
      return 1;
    end
    if (i < 4) begin
      return 2;
    end
    if (i < 8) begin
      return 3;
    end
    return 4;
  endfunction

  // Decode and sum one beat
  function automatic beat_checksum_t beat_checksum(input logic [255:0] beat, input bit output_tree);
    beat_checksum_t result;
    int             significand [16];
    int             exponent [16];
    bit             sign [16];

    result.total = 0;
    result.exponent = 0;
    result.special = 0;
    for (int i = 0; i < 16; i++) begin
      int e;
      int f;

      e = beat[16*i+7 +: 8];
      f = beat[16*i +: 7];
      sign[i] = beat[16*i+15];
      if (e == 0) begin
        significand[i] = f;
        exponent[i] = 1;
      end else if (e < 255) begin
        significand[i] = 128 + f;
        exponent[i] = e;
      end else if (!output_tree) begin
        significand[i] = 128 + f;
        exponent[i] = 255;
        result.special = 1;
      end else if (f == 0) begin
        significand[i] = 191;
        exponent[i] = 255;
      end else begin
        significand[i] = 0;
        exponent[i] = 1;
        result.special = 1;
      end
      if (exponent[i] > result.exponent) begin
        result.exponent = exponent[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      int     shift;
      longint aligned;

      shift = result.exponent - exponent[i];
      aligned = (shift < 21) ? ((longint'((i + 1) * significand[i]) << 8) >> shift) : 0;
      result.total += sign[i] ? -aligned : aligned;
    end
    return result;
  endfunction

  // Beat value in the extended format
  function automatic ext_t ext_from_beat(input beat_checksum_t checksum);
    longint magnitude;
    int     n;

    if (checksum.total == 0) begin
      return '0;
    end
    magnitude = (checksum.total < 0) ? -checksum.total : checksum.total;
    n = leading_one(magnitude);
    return {checksum.total < 0, 10'(checksum.exponent + 369 + n), 32'(magnitude << (31 - n))};
  endfunction

  // Extended adder, truncating
  function automatic ext_t ext_add(input ext_t a, input ext_t b);
    ext_t   larger;
    ext_t   smaller;
    int     shift;
    longint aligned;
    longint r;
    int     k;

    if (b[41:0] > a[41:0]) begin
      larger = b;
      smaller = a;
    end else begin
      larger = a;
      smaller = b;
    end
    shift = int'(larger[41:32]) - int'(smaller[41:32]);
    aligned = (shift < 34) ? ((longint'(smaller[31:0]) << 2) >> shift) : 0;
    if (larger[42] == smaller[42]) begin
      r = (longint'(larger[31:0]) << 2) + aligned;
    end else begin
      r = (longint'(larger[31:0]) << 2) - aligned;
    end
    if (r == 0) begin
      return '0;
    end
    if ((r >> 34) != 0) begin
      return {larger[42], 10'(int'(larger[41:32]) + 1), 32'(r >> 3)};
    end
    k = 33 - leading_one(r);
    return {larger[42], 10'(int'(larger[41:32]) - k), 32'((r << k) >> 2)};
  endfunction

  function automatic ext_t ext_negate(input ext_t a);
    return (a[31:0] == 0) ? a : {~a[42], a[41:0]};
  endfunction

  // Tolerance adder, rounding up
  function automatic tol_t tol_add(input tol_t a, input tol_t b);
    tol_t larger;
    tol_t smaller;
    int   shift;
    int   aligned;
    int   sticky;
    int   n;
    int   x;

    if (b > a) begin
      larger = b;
      smaller = a;
    end else begin
      larger = a;
      smaller = b;
    end
    if (smaller[15:0] == 0) begin
      return larger;
    end
    shift = int'(larger[25:16]) - int'(smaller[25:16]);
    if (shift >= 16) begin
      aligned = 0;
      sticky = 1;
    end else begin
      aligned = int'(smaller[15:0]) >> shift;
      sticky = ((int'(smaller[15:0]) & ((1 << shift) - 1)) != 0) ? 1 : 0;
    end
    n = int'(larger[15:0]) + aligned;
    x = int'(larger[25:16]);
    if ((n >> 16) != 0) begin
      sticky = sticky | (n & 1);
      n = n >> 1;
      x = x + 1;
    end
    n = n + sticky;
    if ((n >> 16) != 0) begin
      return {10'(x + 1), 16'h8000};
    end
    return {10'(x), 16'(n)};
  endfunction

  // Sum of powers of two on an 11-bit grid, rounding up
  function automatic tol_t tol_from_terms(input int terms [$]);
    int top;
    int q;
    int n;

    top = terms[0];
    foreach (terms[i]) begin
      if (terms[i] > top) begin
        top = terms[i];
      end
    end
    q = 0;
    foreach (terms[i]) begin
      q += (top - terms[i] <= 11) ? (1 << (11 - (top - terms[i]))) : 1;
    end
    n = leading_one(q);
    return {10'(top + 500 + n), 16'(q << (15 - n))};
  endfunction

  // Tolerance of one output beat
  function automatic tol_t output_beat_tolerance(input logic [255:0] beat);
    int             terms [$];
    beat_checksum_t checksum;

    checksum = beat_checksum(beat, 1'b1);
    terms.push_back(checksum.exponent - 136);
    for (int i = 0; i < 16; i++) begin
      int e;
      int f;

      e = beat[16*i+7 +: 8];
      f = beat[16*i +: 7];
      if (e == 255) begin
        if (f == 0) begin
          terms.push_back(127 + weight_log(i));
        end
      end else begin
        terms.push_back(((e == 0) ? 1 : e) + weight_log(i) - 135);
      end
    end
    return tol_from_terms(terms);
  endfunction

  function automatic tol_t input_beat_tolerance(input int exponent);
    return {10'(exponent + 375), 16'h8000};
  endfunction

  function automatic logic [31:0] ext_signature(input ext_t a);
    if (a[31:0] == 0) begin
      return 32'd0;
    end
    return {a[42], a[41:32], a[30:10]};
  endfunction

  function automatic logic [15:0] tol_signature(input tol_t a);
    int fraction;
    int x;

    fraction = int'(a[14:9]);
    x = int'(a[25:16]);
    if (a[8:0] != 0) begin
      fraction = fraction + 1;
    end
    if ((fraction >> 6) != 0) begin
      fraction = 0;
      x = x + 1;
    end
    return {10'(x), 6'(fraction)};
  endfunction

  // |D| > TOL on the common exponent scale
  function automatic bit exceeds(input ext_t d, input tol_t t);
    if (d[31:0] == 0) begin
      return 1'b0;
    end
    return {d[41:32], d[31:0]} > {t[25:16], t[15:0], 16'd0};
  endfunction

  // Draw an element, rarely Inf or NaN when specials is set
  function automatic logic [15:0] random_element(input int center, input int spread, input bit specials);
    int         exponent;
    logic [6:0] fraction;

    exponent = center + $urandom_range(0, 2 * spread) - spread;
    if (exponent < 0) begin
      exponent = 0;
    end
    if (exponent > 254) begin
      exponent = 254;
    end
    if ($urandom_range(0, 31) == 0) begin
      exponent = 0;
    end
    if (specials && $urandom_range(0, 199) == 0) begin
      exponent = 255;
    end
    fraction = 7'($urandom);
    if ($urandom_range(0, 15) == 0) begin
      fraction = 7'd0;
    end
    return {1'($urandom), 8'(exponent), fraction};
  endfunction

  // Draw a beat around one exponent
  function automatic logic [255:0] random_beat(input bit specials);
    logic [255:0] beat;
    int           center;
    int           spread;

    center = $urandom_range(0, 255);
    spread = ($urandom_range(0, 3) == 0) ? 120 : $urandom_range(0, 12);
    for (int i = 0; i < 16; i++) begin
      beat[16*i +: 16] = random_element(center, spread, specials);
    end
    return beat;
  endfunction

  // Draw a checksum value with a wide or narrow exponent
  function automatic ext_t random_ext(input int center, input int spread);
    int x;

    if ($urandom_range(0, 15) == 0) begin
      return '0;
    end
    x = center + $urandom_range(0, 2 * spread) - spread;
    return {1'($urandom), 10'(x), 1'b1, 31'($urandom)};
  endfunction

  // Draw a tolerance value
  function automatic tol_t random_tol(input int center, input int spread);
    int x;

    if ($urandom_range(0, 15) == 0) begin
      return '0;
    end
    x = center + $urandom_range(0, 2 * spread) - spread;
    return {10'(x), 1'b1, 15'($urandom)};
  endfunction

endpackage
