package mmcs_ref_pkg;

  localparam int ARMS = 6;
  localparam int ARM_WORDS = 32;
  localparam int STEP_WORDS = 192;
  localparam int STEP_CYCLES = 250;

  localparam int CODE_BYPASS = 0;
  localparam int CODE_INSERT = 1;
  localparam int CODE_NOTCH = 2;
  localparam int CODE_BLOCK = 3;

  localparam int ST_STEP_EARLY = 0;
  localparam int ST_STEP_LATE = 1;
  localparam int ST_ORDER = 2;
  localparam int ST_VC_SAT = 3;
  localparam int ST_ARM_SAT = 4;

  localparam logic [11:0] ADDR_STATUS = 12'h100;

  typedef struct {
    longint i0;
    longint s;
    longint kc;
    longint r;
    longint kl;
    longint qfull;
    longint ri0;
    bit charging;
  } arm_entry_t;

  typedef struct {
    longint a;
    longint b;
    longint w;
    longint m2;
    longint duty;
    longint i_mid;
    longint wk;
    longint p;
    longint dv;
    longint vc_new;
    longint vc_mid;
    longint v_ins;
    bit order;
    bit sat_high;
    bit sat_low;
  } lane_result_t;

  typedef struct {
    longint v_arm;
    longint e;
    longint di;
    longint i_next;
    bit arm_sat;
  } close_result_t;

  // these functions are kept out of line, since Verilator would otherwise copy each one
  // into every caller and the bench would take many minutes to compile

  // round x / 2^k to nearest, ties to even
  function automatic longint rne(longint x, int k);
    /*verilator no_inline_task*/
    longint q;
    longint r;
    longint half;
    q = x >>> k;
    r = x - (q <<< k);
    half = longint'(1) <<< (k - 1);
    if (r > half || (r == half && q[0]))
      q = q + 1;
    return q;
  endfunction

  function automatic longint sat_s(longint x, int bits);
    /*verilator no_inline_task*/
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (bits - 1)) - 1;
    lo = -(longint'(1) <<< (bits - 1));
    if (x > hi)
      return hi;
    if (x < lo)
      return lo;
    return x;
  endfunction

  function automatic longint sat_u(longint x, int bits);
    /*verilator no_inline_task*/
    longint hi;
    hi = (longint'(1) <<< bits) - 1;
    if (x > hi)
      return hi;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic longint signed18(logic [17:0] x);
    return longint'($signed(x));
  endfunction

  function automatic logic [25:0] pack_event(int code, int ta, int tb);
    /*verilator no_inline_task*/
    logic [25:0] slice;
    slice[25:24] = code[1:0];
    slice[23:12] = tb[11:0];
    slice[11:0] = ta[11:0];
    return slice;
  endfunction

  // interval of one event; timestamps matter for codes 01 and 10 only
  function automatic void interval(int code, int ta, int tb, output longint a, output longint b, output bit order);
    /*verilator no_inline_task*/
    longint swap;
    a = ta;
    b = (tb == 4095) ? 4096 : tb;
    order = 0;
    if (a > b) begin
      swap = a;
      a = b;
      b = swap;
      order = (code == CODE_INSERT || code == CODE_NOTCH);
    end
  endfunction

  function automatic longint i_mid_of(longint i0, longint s, longint m2);
    /*verilator no_inline_task*/
    return sat_s(i0 + rne(m2 * s, 13), 18);
  endfunction

  function automatic lane_result_t lane_event(logic [25:0] slice, longint vc, arm_entry_t arm);
    /*verilator no_inline_task*/
    lane_result_t res;
    int code;
    longint sum;
    code = int'(slice[25:24]);
    interval(code, int'(slice[11:0]), int'(slice[23:12]), res.a, res.b, res.order);
    res.w = res.b - res.a;
    res.m2 = res.a + res.b;
    res.i_mid = i_mid_of(arm.i0, arm.s, res.m2);
    res.wk = rne(res.w * arm.kc, 12);
    res.p = sat_s(rne(res.i_mid * res.wk, 20), 18);
    case (code)
      CODE_BYPASS: begin
        res.dv = 0;
        res.duty = 0;
      end
      CODE_INSERT: begin
        res.dv = res.p;
        res.duty = res.w;
      end
      CODE_NOTCH: begin
        res.dv = sat_s(arm.qfull - res.p, 18);
        res.duty = 4096 - res.w;
      end
      default: begin
        res.dv = arm.charging ? arm.qfull : 0;
        res.duty = arm.charging ? 4096 : 0;
      end
    endcase
    sum = vc + res.dv;
    res.vc_new = sat_u(sum, 24);
    res.sat_high = (sum > 64'sd16777215);
    res.sat_low = (sum < 0);
    res.vc_mid = sat_u(vc + rne(res.dv, 1), 24);
    res.v_ins = rne(res.vc_mid * res.duty, 12);
    return res;
  endfunction

  function automatic close_result_t arm_close(longint sum, longint vterm, arm_entry_t arm);
    /*verilator no_inline_task*/
    close_result_t res;
    longint di_full;
    longint i_full;
    res.v_arm = sat_u(rne(sum, 8), 24);
    res.e = vterm - res.v_arm - arm.ri0;
    di_full = rne(arm.kl * res.e, 24);
    res.di = sat_s(di_full, 18);
    i_full = arm.i0 + res.di;
    res.i_next = sat_s(i_full, 18);
    res.arm_sat = (di_full != res.di) || (i_full != res.i_next);
    return res;
  endfunction

  function automatic arm_entry_t arm_update(longint i_next, longint di, longint r, longint kl, longint kc);
    /*verilator no_inline_task*/
    arm_entry_t arm;
    arm.i0 = i_next;
    arm.s = di;
    arm.r = r;
    arm.kl = kl;
    arm.kc = kc;
    arm.qfull = sat_s(rne(kc * (2 * i_next + di), 21), 18);
    arm.charging = (2 * i_next + di > 0);
    arm.ri0 = sat_s(rne(r * i_next, 12), 24);
    return arm;
  endfunction

  function automatic arm_entry_t arm_zero();
    arm_entry_t arm;
    arm.i0 = 0;
    arm.s = 0;
    arm.kc = 0;
    arm.r = 0;
    arm.kl = 0;
    arm.qfull = 0;
    arm.ri0 = 0;
    arm.charging = 0;
    return arm;
  endfunction

endpackage
