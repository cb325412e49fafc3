  // reference model state
  arm_entry_t arm_table [ARMS];
  longint vc_state [LANES][STEP_WORDS];
  longint reg_r [ARMS];
  longint reg_kl [ARMS];
  longint reg_kc [ARMS];
  int writes_in_flight [ARMS] = '{default: 0};
  logic [4:0] status_bits = '0;
  longint vterm_pending [ARMS];
  longint vterm_active [ARMS];
  int word_count = STEP_WORDS;
  longint arm_sum [ARMS];
  longint last_v_arm [ARMS];
  longint ready_edge = 64'h7fff_ffff_ffff_ffff;

  // arm values as the lanes loaded them for the step, and the entry each arm held before its last close
  arm_entry_t arm_loaded [ARMS];
  arm_entry_t arm_before_close [ARMS];
  longint close_word_edge [ARMS];
  bit close_pending [ARMS];
  localparam int CLOSE_SETTLED = 25;

  // An arm that starts less than 64 cycles after its last word is followed while it streams, to find whether a
  // result would differ under the entry that it did not take. Such starts are counted by arm on the old and on
  // the new entry, and for arm 0 from 18 to 26 cycles by cycle and alignment.
  localparam int WINDOW_FIRST = 18;
  localparam int WINDOW_LAST = 26;
  localparam int RECENT_LAST = 63;
  int window_starts [WINDOW_LAST - WINDOW_FIRST + 1][2];
  int window_charging = 0;
  int window_hits = 0;
  int fresh_starts [ARMS] = '{default: 0};
  int stale_starts [ARMS] = '{default: 0};
  bit recent_active [ARMS];
  bit recent_old [ARMS];
  bit recent_differs [ARMS];
  bit recent_charging [ARMS];
  int recent_since [ARMS];
  int recent_parity [ARMS];

  typedef struct {
    longint at_edge;
    logic [VCAP_BITS-1:0] value;
    int step;
    int word;
  } vcap_expect_t;

  typedef struct {
    int arm;
    longint at_edge;
    longint sum;
    longint vterm;
    int step;
  } close_expect_t;

  vcap_expect_t vcap_queue [$];
  close_expect_t close_queue [$];

  // statistics
  longint words_taken = 0;
  longint words_dropped = 0;
  longint words_ignored = 0;
  int steps_started = 0;
  int early_strobes = 0;
  longint step_first_edge = 0;
  longint last_intake_edge = 0;
  bit step_had_bubble = 1'b0;
  int stream_cycles_max = 0;
  int full_steps = 0;

  // coverage of the cases the directed runs must reach
  int cov_code [4] = '{default: 0};
  int cov_tie_odd = 0;
  int cov_tie_even = 0;
  int cov_code10_equal = 0;
  int cov_code10_full = 0;
  int cov_order = 0;
  int cov_vc_high = 0;
  int cov_vc_low = 0;
  int cov_vc_top = 0;
  int cov_di_sat = 0;
  int cov_inext_sat = 0;
  int cov_i0_max = 0;
  int cov_i0_min = 0;

  function automatic void model_core_reset();
    for (int k = 0; k < ARMS; k++) begin
      arm_table[k] = arm_zero();
      reg_r[k] = 0;
      reg_kl[k] = 0;
      reg_kc[k] = 0;
      vterm_pending[k] = 0;
      vterm_active[k] = 0;
      arm_sum[k] = 0;
      last_v_arm[k] = 0;
      arm_loaded[k] = arm_table[k];
      arm_before_close[k] = arm_table[k];
      close_word_edge[k] = -1000;
      close_pending[k] = 1'b0;
      recent_active[k] = 1'b0;
    end
    for (int l = 0; l < LANES; l++)
      for (int n = 0; n < STEP_WORDS; n++)
        vc_state[l][n] = 0;
    status_bits = '0;
    word_count = STEP_WORDS;
    vcap_queue.delete();
    close_queue.delete();
    ready_edge = 64'h7fff_ffff_ffff_ffff;
  endfunction

  // register bank
  function automatic bit is_scale(logic [11:0] addr);
    return addr < 12'd24 && addr[1:0] != 2'd3;
  endfunction

  function automatic logic [31:0] reg_value(logic [11:0] addr);
    int k;
    if (addr == ADDR_STATUS)
      return {23'd0, 1'b1, 3'd0, status_bits};
    if (!is_scale(addr))
      return '0;
    k = int'(addr) / 4;
    case (addr[1:0])
      2'd0: return 32'(reg_r[k]);
      2'd1: return 32'(reg_kl[k]);
      default: return 32'(reg_kc[k]);
    endcase
  endfunction

  function automatic void reg_apply_write(logic [11:0] addr, logic [31:0] data);
    int k;
    if (addr == ADDR_STATUS)
      status_bits = status_bits & ~data[4:0];
    if (!is_scale(addr))
      return;
    k = int'(addr) / 4;
    case (addr[1:0])
      2'd0: reg_r[k] = longint'(data[17:0]);
      2'd1: reg_kl[k] = longint'(data[17:0]);
      default: reg_kc[k] = longint'(data[17:0]);
    endcase
  endfunction

  // event intake at the edge that registers the word
  function automatic void model_intake(logic valid, logic step, logic [EVENT_BITS-1:0] word,
                                       logic vt_valid, logic [2:0] vt_arm, logic [23:0] vt_value,
                                       longint at_edge);
    if (at_edge < ready_edge) begin
      if (valid)
        words_ignored++;
      return;
    end
    if (valid && step) begin
      if (word_count > 0 && word_count < STEP_WORDS) begin
        status_bits[ST_STEP_EARLY] = 1'b1;
        early_strobes++;
      end
      check_vterm_hazard();
      for (int k = 0; k < ARMS; k++)
        finish_recent(k);
      vterm_active = vterm_pending;
      word_count = 0;
      for (int k = 0; k < ARMS; k++)
        arm_sum[k] = 0;
      steps_started++;
      step_first_edge = at_edge;
      step_had_bubble = 1'b0;
    end
    if (valid) begin
      if (word_count == STEP_WORDS) begin
        status_bits[ST_STEP_LATE] = 1'b1;
        words_dropped++;
      end else begin
        if (word_count > 0 && at_edge != last_intake_edge + 1)
          step_had_bubble = 1'b1;
        model_word(word, at_edge);
      end
    end
    if (vt_valid && vt_arm < 3'(ARMS))
      vterm_pending[vt_arm] = longint'(vt_value);
  endfunction

  // a close still in flight at a strobe reads the new active set, so the bench never changes it then
  function automatic void check_vterm_hazard();
    foreach (close_queue[i]) begin
      if (vterm_pending[close_queue[i].arm] != vterm_active[close_queue[i].arm])
        fail($sformatf("bench schedule: strobe while arm %0d of step %0d still closes with a new terminal voltage",
                       close_queue[i].arm, close_queue[i].step));
    end
  endfunction

  function automatic void finish_recent(int arm);
    if (!recent_active[arm])
      return;
    recent_active[arm] = 1'b0;
    if (!recent_differs[arm])
      return;
    if (arm == 0 && recent_since[arm] <= WINDOW_LAST) begin
      window_starts[recent_since[arm] - WINDOW_FIRST][recent_parity[arm]]++;
      if (recent_charging[arm])
        window_charging++;
    end
    if (recent_since[arm] >= CLOSE_SETTLED)
      fresh_starts[arm]++;
    else
      stale_starts[arm]++;
  endfunction

  // the entry that the arm's words did not take, known once the close is modelled
  function automatic void compare_recent(int arm, logic [25:0] slice, longint vc, lane_result_t res);
    arm_entry_t other;
    lane_result_t alternative;
    if (!recent_active[arm] || close_pending[arm])
      return;
    other = recent_old[arm] ? arm_table[arm] : arm_before_close[arm];
    alternative = lane_event(slice, vc, other);
    if (alternative.vc_new != res.vc_new || alternative.v_ins != res.v_ins)
      recent_differs[arm] = 1'b1;
    if (other.charging != arm_loaded[arm].charging)
      recent_charging[arm] = 1'b1;
  endfunction

  // The lanes load an arm's values once, at its first word. A strobe less than 25 cycles after arm 0's last
  // word starts the new step's arm 0 on the entry from before that close.
  function automatic arm_entry_t entry_for_arm(int arm, longint at_edge);
    longint since;
    since = at_edge - close_word_edge[arm];
    finish_recent(arm);
    if (arm == 0 && since >= WINDOW_FIRST && since <= WINDOW_LAST)
      window_hits++;
    if (since <= RECENT_LAST) begin
      recent_active[arm] = 1'b1;
      recent_old[arm] = since < CLOSE_SETTLED;
      recent_differs[arm] = 1'b0;
      recent_charging[arm] = 1'b0;
      recent_since[arm] = int'(since);
      recent_parity[arm] = int'(at_edge % 2);
    end
    if (since >= CLOSE_SETTLED)
      return arm_table[arm];
    return close_pending[arm] ? arm_table[arm] : arm_before_close[arm];
  endfunction

  function automatic void model_word(logic [EVENT_BITS-1:0] word, longint at_edge);
    int n;
    int arm;
    int code;
    logic [25:0] slice;
    logic [VCAP_BITS-1:0] value;
    lane_result_t res;
    vcap_expect_t expect_vcap;
    close_expect_t expect_close;
    n = word_count;
    arm = n / ARM_WORDS;
    if (n % ARM_WORDS == 0)
      arm_loaded[arm] = entry_for_arm(arm, at_edge);
    for (int l = 0; l < lane_count; l++) begin
      slice = word[26*l +: 26];
      code = int'(slice[25:24]);
      res = lane_event(slice, vc_state[l][n], arm_loaded[arm]);
      compare_recent(arm, slice, vc_state[l][n], res);
      value[24*l +: 24] = res.vc_new[23:0];
      vc_state[l][n] = res.vc_new;
      arm_sum[arm] += res.v_ins;
      if (res.order)
        status_bits[ST_ORDER] = 1'b1;
      if (res.sat_high || res.sat_low)
        status_bits[ST_VC_SAT] = 1'b1;
      cov_code[code]++;
      if ((code == CODE_INSERT || code == CODE_NOTCH) && ((res.m2 * arm_loaded[arm].s) & 8191) == 4096) begin
        if (arm_loaded[arm].i0 & 1)
          cov_tie_odd++;
        else
          cov_tie_even++;
      end
      if (code == CODE_NOTCH && slice[11:0] == slice[23:12])
        cov_code10_equal++;
      if (code == CODE_NOTCH && slice[11:0] == 0 && slice[23:12] == 4095)
        cov_code10_full++;
      if (res.order)
        cov_order++;
      if (res.sat_high)
        cov_vc_high++;
      if (res.sat_low)
        cov_vc_low++;
      if (res.vc_new >= 16777215 - 65535 && !res.sat_high)
        cov_vc_top++;
    end
    expect_vcap.at_edge = at_edge;
    expect_vcap.value = value;
    expect_vcap.step = steps_started;
    expect_vcap.word = n;
    vcap_queue.push_back(expect_vcap);
    if (n % ARM_WORDS == ARM_WORDS - 1) begin
      finish_recent(arm);
      expect_close.arm = arm;
      expect_close.at_edge = at_edge;
      expect_close.sum = arm_sum[arm];
      expect_close.vterm = vterm_active[arm];
      expect_close.step = steps_started;
      close_queue.push_back(expect_close);
      close_word_edge[arm] = at_edge;
      close_pending[arm] = 1'b1;
    end
    if (n == STEP_WORDS - 1) begin
      full_steps++;
      if (!step_had_bubble && int'(at_edge - step_first_edge + 1) > stream_cycles_max)
        stream_cycles_max = int'(at_edge - step_first_edge + 1);
    end
    word_count++;
    words_taken++;
    last_intake_edge = at_edge;
  endfunction

  // arm close, at the edge that registers ns_arm_valid
  function automatic void model_close(close_expect_t expect_close, output close_result_t res);
    int k;
    k = expect_close.arm;
    res = arm_close(expect_close.sum, expect_close.vterm, arm_table[k]);
    if (writes_in_flight[k] != 0)
      fail($sformatf("bench schedule: a scale write of arm %0d straddles its snapshot", k));
    if (res.arm_sat) begin
      status_bits[ST_ARM_SAT] = 1'b1;
      if (res.di == 131071 || res.di == -131072)
        cov_di_sat++;
      else
        cov_inext_sat++;
    end
    if (res.i_next == 131071)
      cov_i0_max++;
    if (res.i_next == -131072)
      cov_i0_min++;
    last_v_arm[k] = res.v_arm;
    arm_before_close[k] = arm_table[k];
    close_pending[k] = 1'b0;
    arm_table[k] = arm_update(res.i_next, res.di, reg_r[k], reg_kl[k], reg_kc[k]);
  endfunction
