// Kelvin-ARU reference arithmetic

package aru_ref_pkg;

  typedef struct packed {
    logic        sign;
    logic [9:0]  x;
    logic [31:0] m;
  } ext_t;

  typedef struct packed {
    logic [9:0]  x;
    logic [15:0] s;
  } tol_t;

  typedef struct packed {
    ext_t c_up;
    ext_t c_loc;
    ext_t c_out;
    ext_t d;
    tol_t tol_in;
    tol_t tol;
    logic unchecked;
    logic out_nan;
    logic flagged;
  } verdict_t;

  localparam ext_t EXT_ZERO = '0;
  localparam tol_t TOL_ZERO = '0;

  // Functions stay out of line to keep the generated code small. Call them only after the first
  // delay of a process: Verilator 5.046 loses loop variable updates around such calls at time 0.

  // Lane adder

  function automatic logic [15:0] bf16_add(input logic [15:0] a, input logic [15:0] b);
    /*verilator no_inline_task*/
    logic [15:0] larger;
    logic [15:0] smaller;
    logic [27:0] m_larger;
    logic [27:0] m_smaller;
    logic [27:0] aligned;
    logic [27:0] sum;
    logic [27:0] remainder;
    logic [27:0] half;
    logic [27:0] q;
    logic        sticky;
    logic        sign;
    int          e_larger;
    int          e_smaller;
    int          diff;
    int          msb;
    int          shift;
    int          exponent;

    // specials
    if ((a[14:7] == 8'hFF && a[6:0] != 0) || (b[14:7] == 8'hFF && b[6:0] != 0))
      return 16'h7FC0;
    if (a[14:0] == 15'h7F80 && b[14:0] == 15'h7F80)
      return (a[15] != b[15]) ? 16'h7FC0 : a;
    if (a[14:0] == 15'h7F80)
      return a;
    if (b[14:0] == 15'h7F80)
      return b;

    // order by magnitude
    if (a[14:0] >= b[14:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    if (larger[14:0] == 0)
      return {a[15] & b[15], 15'h0};

    // align with a sticky bit below every rounding position
    e_larger = (larger[14:7] == 0) ? 1 : int'(larger[14:7]);
    e_smaller = (smaller[14:7] == 0) ? 1 : int'(smaller[14:7]);
    m_larger = 28'({larger[14:7] != 0, larger[6:0]}) << 17;
    aligned = 28'({smaller[14:7] != 0, smaller[6:0]}) << 16;
    diff = e_larger - e_smaller;
    if (diff >= 24) begin
      sticky = (aligned != 0);
      aligned = 0;
    end else begin
      sticky = ((aligned & ((28'd1 << diff) - 1)) != 0);
      aligned = aligned >> diff;
    end
    m_smaller = (aligned << 1) | 28'(sticky);

    // add exactly
    if (larger[15] == smaller[15])
      sum = m_larger + m_smaller;
    else
      sum = m_larger - m_smaller;
    if (sum == 0)
      return 16'h0000;
    sign = larger[15];

    // round once to nearest even
    msb = 27;
    while (!sum[msb])
      msb--;
    shift = msb - 7;
    if (18 - e_larger > shift)
      shift = 18 - e_larger;
    q = sum >> shift;
    remainder = sum & ((28'd1 << shift) - 1);
    half = 28'd1 << (shift - 1);
    if (remainder > half || (remainder == half && q[0]))
      q = q + 1;
    exponent = e_larger - 17 + shift;
    if (q[8]) begin
      q = q >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 7'h00};
    return {sign, q[7] ? 8'(exponent) : 8'h00, q[6:0]};
  endfunction

  function automatic logic [255:0] beat_add(input logic [255:0] up, input logic [255:0] local_beat);
    /*verilator no_inline_task*/
    logic [255:0] sum;
    for (int i = 0; i < 16; i++)
      sum[16*i +: 16] = bf16_add(up[16*i +: 16], local_beat[16*i +: 16]);
    return sum;
  endfunction

  // Checksum tree

  function automatic int element_exponent(input logic [15:0] x, input bit out_tree);
    /*verilator no_inline_task*/
    if (x[14:7] == 0)
      return 1;
    if (x[14:7] == 8'hFF && out_tree && x[6:0] != 0)
      return 1;
    return int'(x[14:7]);
  endfunction

  function automatic logic [7:0] element_significand(input logic [15:0] x, input bit out_tree);
    /*verilator no_inline_task*/
    if (x[14:7] == 0)
      return {1'b0, x[6:0]};
    if (x[14:7] == 8'hFF && out_tree)
      return (x[6:0] == 0) ? 8'hBF : 8'h00;
    return {1'b1, x[6:0]};
  endfunction

  function automatic void tree_beat(input logic [255:0] beat, input bit out_tree,
                                    output longint total, output int exponent,
                                    output bit flag);
    /*verilator no_inline_task*/
    longint product;
    longint aligned;
    int     shift;

    flag = 0;
    exponent = 1;
    for (int i = 0; i < 16; i++) begin
      if (element_exponent(beat[16*i +: 16], out_tree) > exponent)
        exponent = element_exponent(beat[16*i +: 16], out_tree);
      if (beat[16*i+7 +: 8] == 8'hFF)
        if (!out_tree || beat[16*i +: 7] != 0)
          flag = 1;
    end

    total = 0;
    for (int i = 0; i < 16; i++) begin
      product = longint'(i + 1) * longint'(element_significand(beat[16*i +: 16], out_tree));
      shift = exponent - element_exponent(beat[16*i +: 16], out_tree);
      aligned = (shift >= 21) ? 0 : ((product << 8) >> shift);
      total += beat[16*i+15] ? -aligned : aligned;
    end
  endfunction

  // Extended format

  function automatic ext_t ext_from_beat(input longint total, input int exponent);
    /*verilator no_inline_task*/
    ext_t   result;
    longint magnitude;
    int     n;

    if (total == 0)
      return EXT_ZERO;
    magnitude = (total < 0) ? -total : total;
    n = 0;
    while ((magnitude >> (n + 1)) != 0)
      n++;
    result.sign = (total < 0);
    result.m = 32'(magnitude << (31 - n));
    result.x = 10'(exponent + 369 + n);
    return result;
  endfunction

  function automatic ext_t ext_add(input ext_t a, input ext_t b);
    /*verilator no_inline_task*/
    ext_t        larger;
    ext_t        smaller;
    ext_t        result;
    logic [34:0] r;
    logic [34:0] aligned;
    int          shift;
    int          k;

    if ({b.x, b.m} > {a.x, a.m}) begin
      larger = b;
      smaller = a;
    end else begin
      larger = a;
      smaller = b;
    end
    shift = int'(larger.x) - int'(smaller.x);
    aligned = (shift >= 34) ? 35'd0 : (35'({smaller.m, 2'b00}) >> shift);
    if (larger.sign == smaller.sign)
      r = 35'({larger.m, 2'b00}) + aligned;
    else
      r = 35'({larger.m, 2'b00}) - aligned;
    if (r == 0)
      return EXT_ZERO;

    result.sign = larger.sign;
    if (r[34]) begin
      result.m = r[34:3];
      result.x = larger.x + 10'd1;
    end else begin
      k = 0;
      while (!r[33 - k])
        k++;
      r = r << k;
      result.m = r[33:2];
      result.x = larger.x - 10'(k);
    end
    return result;
  endfunction

  function automatic ext_t ext_sub(input ext_t a, input ext_t b);
    /*verilator no_inline_task*/
    ext_t negated;
    negated = b;
    if (b.m != 0)
      negated.sign = !b.sign;
    return ext_add(a, negated);
  endfunction

  // Tolerance

  function automatic tol_t tol_input_beat(input int exponent);
    /*verilator no_inline_task*/
    tol_t result;
    result.s = 16'h8000;
    result.x = 10'(exponent + 375);
    return result;
  endfunction

  function automatic int weight_log(input int i);
    /*verilator no_inline_task*/
    if (i == 0)
      return 0;
    if (i == 1)
      return 1;
    if (i < 4)
      return 2;
    if (i < 8)
      return 3;
    return 4;
  endfunction

  function automatic tol_t tol_output_beat(input logic [255:0] beat);
    /*verilator no_inline_task*/
    int     terms[17];
    bit     present[17];
    int     top;
    longint sum;
    int     n;
    longint dummy_total;
    int     tree_exponent;
    bit     dummy_flag;
    tol_t   result;

    tree_beat(beat, 1, dummy_total, tree_exponent, dummy_flag);
    for (int i = 0; i < 16; i++) begin
      logic [15:0] x;
      x = beat[16*i +: 16];
      present[i] = 1;
      if (x[14:7] == 8'hFF && x[6:0] != 0)
        present[i] = 0;
      else if (x[14:7] == 8'hFF)
        terms[i] = 127 + weight_log(i);
      else
        terms[i] = element_exponent(x, 1) + weight_log(i) - 135;
    end
    present[16] = 1;
    terms[16] = tree_exponent - 136;

    top = -100000;
    for (int i = 0; i < 17; i++)
      if (present[i] && terms[i] > top)
        top = terms[i];
    sum = 0;
    for (int i = 0; i < 17; i++)
      if (present[i])
        sum += (top - terms[i] <= 11) ? (longint'(1) << (11 - (top - terms[i]))) : 1;

    n = 0;
    while ((sum >> (n + 1)) != 0)
      n++;
    result.s = 16'(sum << (15 - n));
    result.x = 10'(top + 500 + n);
    return result;
  endfunction

  function automatic tol_t tol_add(input tol_t a, input tol_t b);
    /*verilator no_inline_task*/
    tol_t        larger;
    tol_t        smaller;
    tol_t        result;
    logic [16:0] n;
    logic        sticky;
    int          shift;

    if (a == TOL_ZERO)
      return b;
    if (b == TOL_ZERO)
      return a;
    if (b.x > a.x) begin
      larger = b;
      smaller = a;
    end else begin
      larger = a;
      smaller = b;
    end
    shift = int'(larger.x) - int'(smaller.x);
    if (shift >= 16) begin
      sticky = (smaller.s != 0);
      n = 17'(larger.s);
    end else begin
      sticky = ((smaller.s & ((16'd1 << shift) - 1)) != 0);
      n = 17'(larger.s) + 17'(smaller.s >> shift);
    end
    result.x = larger.x;
    if (n[16]) begin
      sticky = sticky | n[0];
      n = n >> 1;
      result.x = result.x + 10'd1;
    end
    if (sticky)
      n = n + 17'd1;
    if (n[16]) begin
      result.s = 16'h8000;
      result.x = result.x + 10'd1;
    end else begin
      result.s = n[15:0];
    end
    return result;
  endfunction

  // Compare and signature words

  function automatic bit ext_exceeds(input ext_t value, input tol_t limit);
    /*verilator no_inline_task*/
    if (value.m == 0)
      return 0;
    if (value.x != limit.x)
      return value.x > limit.x;
    return value.m > {limit.s, 16'h0000};
  endfunction

  function automatic logic [31:0] ext_signature(input ext_t value);
    /*verilator no_inline_task*/
    if (value.m == 0)
      return 32'h0;
    return {value.sign, value.x, value.m[30:10]};
  endfunction

  function automatic logic [15:0] tol_signature(input tol_t value);
    /*verilator no_inline_task*/
    logic [6:0] fraction;
    logic [9:0] x;
    fraction = {1'b0, value.s[14:9]};
    x = value.x;
    if (value.s[8:0] != 0)
      fraction = fraction + 7'd1;
    if (fraction[6]) begin
      fraction = 7'd0;
      x = x + 10'd1;
    end
    return {x, fraction[5:0]};
  endfunction

  // Chunk verdict

  function automatic void judge_inputs(input logic [255:0] up_beats[128],
                                       input logic [255:0] local_beats[128], input int size,
                                       output ext_t c_up, output ext_t c_loc,
                                       output tol_t tol_in, output bit unchecked);
    /*verilator no_inline_task*/
    ext_t   up_partial[2];
    ext_t   local_partial[2];
    tol_t   up_tol[2];
    tol_t   local_tol[2];
    longint total;
    int     exponent;
    bit     flag;

    up_partial = '{EXT_ZERO, EXT_ZERO};
    local_partial = '{EXT_ZERO, EXT_ZERO};
    up_tol = '{TOL_ZERO, TOL_ZERO};
    local_tol = '{TOL_ZERO, TOL_ZERO};
    unchecked = 0;
    for (int k = 0; k < size; k++) begin
      tree_beat(up_beats[k], 0, total, exponent, flag);
      unchecked |= flag;
      up_partial[k % 2] = ext_add(up_partial[k % 2], ext_from_beat(total, exponent));
      up_tol[k % 2] = tol_add(up_tol[k % 2], tol_input_beat(exponent));
      tree_beat(local_beats[k], 0, total, exponent, flag);
      unchecked |= flag;
      local_partial[k % 2] = ext_add(local_partial[k % 2], ext_from_beat(total, exponent));
      local_tol[k % 2] = tol_add(local_tol[k % 2], tol_input_beat(exponent));
    end
    c_up = ext_add(up_partial[0], up_partial[1]);
    c_loc = ext_add(local_partial[0], local_partial[1]);
    tol_in = tol_add(tol_add(up_tol[0], up_tol[1]), tol_add(local_tol[0], local_tol[1]));
  endfunction

  function automatic verdict_t judge_output(input logic [255:0] out_beats[128], input int size,
                                            input ext_t c_up, input ext_t c_loc,
                                            input tol_t tol_in, input bit unchecked);
    /*verilator no_inline_task*/
    verdict_t result;
    ext_t     out_partial[2];
    tol_t     out_tol[2];
    longint   total;
    int       exponent;
    bit       flag;

    out_partial = '{EXT_ZERO, EXT_ZERO};
    out_tol = '{TOL_ZERO, TOL_ZERO};
    result.out_nan = 0;
    for (int k = 0; k < size; k++) begin
      tree_beat(out_beats[k], 1, total, exponent, flag);
      result.out_nan |= flag;
      out_partial[k % 2] = ext_add(out_partial[k % 2], ext_from_beat(total, exponent));
      out_tol[k % 2] = tol_add(out_tol[k % 2], tol_output_beat(out_beats[k]));
    end
    result.c_up = c_up;
    result.c_loc = c_loc;
    result.c_out = ext_add(out_partial[0], out_partial[1]);
    result.d = ext_sub(result.c_out, ext_add(c_up, c_loc));
    result.tol_in = tol_in;
    result.tol = tol_add(tol_add(out_tol[0], out_tol[1]), tol_in);
    result.unchecked = unchecked;
    result.flagged = ext_exceeds(result.d, result.tol) || result.out_nan;
    return result;
  endfunction

  // Values for reports

  function automatic real power_of_two(input int n);
    /*verilator no_inline_task*/
    real value;
    value = 1.0;
    for (int i = 0; i < n; i++)
      value = value * 2.0;
    for (int i = 0; i > n; i--)
      value = value / 2.0;
    return value;
  endfunction

  function automatic real bf16_value(input logic [15:0] x);
    /*verilator no_inline_task*/
    real magnitude;
    if (x[14:7] == 0)
      magnitude = real'(x[6:0]) * power_of_two(-133);
    else
      magnitude = real'({1'b1, x[6:0]}) * power_of_two(int'(x[14:7]) - 134);
    return x[15] ? -magnitude : magnitude;
  endfunction

  function automatic real tol_value(input tol_t value);
    /*verilator no_inline_task*/
    return real'(value.s) * power_of_two(int'(value.x) - 526);
  endfunction

  // Random elements

  function automatic logic [15:0] random_finite(input int low, input int high);
    /*verilator no_inline_task*/
    logic [7:0] e;
    e = 8'(low + $urandom_range(high - low));
    return {1'($urandom), e, 7'($urandom)};
  endfunction

  function automatic logic [15:0] random_gradient();
    /*verilator no_inline_task*/
    int pick;
    pick = $urandom_range(199);
    if (pick == 0)
      return {1'($urandom), 8'h00, 7'($urandom_range(127, 1))};
    if (pick == 1)
      return {1'($urandom), 15'h0};
    return random_finite(104, 140);
  endfunction

  // Chunk data kinds
  localparam int KIND_GRADIENT = 0;
  localparam int KIND_WIDE = 1;
  localparam int KIND_SUBNORMAL = 2;
  localparam int KIND_EDGE = 3;
  localparam int KIND_OVERFLOW = 4;
  localparam int KIND_NONFINITE = 5;

  function automatic logic [15:0] edge_element(output logic [15:0] up_element);
    /*verilator no_inline_task*/
    logic [15:0] pairs [16][2];
    int pick;
    pairs[0] = '{16'h3F80, 16'h3B80};
    pairs[1] = '{16'h3F81, 16'h3B80};
    pairs[2] = '{16'h4000, 16'hC000};
    pairs[3] = '{16'h8000, 16'h8000};
    pairs[4] = '{16'h0001, 16'h0001};
    pairs[5] = '{16'h007F, 16'h0001};
    pairs[6] = '{16'h8080, 16'h0001};
    pairs[7] = '{16'h7F7F, 16'h7B00};
    pairs[8] = '{16'h7F7F, 16'h7A80};
    pairs[9] = '{16'h7F00, 16'h7F00};
    pairs[10] = '{16'h3F80, 16'hB380};
    pairs[11] = '{16'h0000, 16'h8000};
    pairs[12] = '{16'h3F80, 16'h0001};
    pairs[13] = '{16'hC2F0, 16'h42F0};
    pairs[14] = '{16'h3F80, 16'hBF7F};
    pairs[15] = '{16'hFF7F, 16'hFB00};
    pick = $urandom_range(15);
    if ($urandom_range(1)) begin
      up_element = pairs[pick][0];
      return pairs[pick][1];
    end
    up_element = pairs[pick][1];
    return pairs[pick][0];
  endfunction

  function automatic logic [15:0] kind_element(input int kind);
    /*verilator no_inline_task*/
    logic [15:0] x;
    case (kind)
      KIND_WIDE: begin
        x = random_finite(1, 254);
        if ($urandom_range(15) == 0)
          x = {1'($urandom), 8'h00, 7'($urandom)};
      end
      KIND_SUBNORMAL: x = {1'($urandom), 8'h00, 7'($urandom)};
      KIND_OVERFLOW: x = {1'b0, 8'(250 + $urandom_range(4)), 7'($urandom)};
      KIND_NONFINITE: begin
        x = random_gradient();
        case ($urandom_range(11))
          0: x = 16'h7F80;
          1: x = 16'hFF80;
          2: x = {1'($urandom), 8'hFF, 7'($urandom_range(127, 1))};
          default: ;
        endcase
      end
      default: x = random_gradient();
    endcase
    return x;
  endfunction

  // Pick the exponent bit whose flip raises an element of the sum most, staying finite
  function automatic int pick_sum_flip(input logic [255:0] beat);
    /*verilator no_inline_task*/
    int best;
    int best_exponent;
    best = -1;
    best_exponent = -1;
    for (int i = 0; i < 16; i++) begin
      logic [15:0] x;
      x = beat[16*i +: 16];
      if (x[14:7] == 0 || x[14:7] == 8'hFF)
        continue;
      for (int b = 6; b >= 0; b--) begin
        logic [7:0] raised;
        if (x[7 + b])
          continue;
        raised = x[14:7] | (8'd1 << b);
        if (raised == 8'hFF)
          continue;
        if (int'(raised) > best_exponent) begin
          best_exponent = int'(raised);
          best = 16 * i + 7 + b;
        end
      end
    end
    return best;
  endfunction

endpackage
