import tempfile
import unittest
from pathlib import Path

import gen_vectors
from mmcs_model import (ARM_LATENCY, ARM_SAT, ARMS, LANES, ORDER, STATUS_ADDRESS, STEP_EARLY,
                        STEP_LATE, VC_MASK, VC_SAT, VCAP_LATENCY, READY, ArmEntry, Block,
                        close, interval, pack_event, rne, run_step, snapshot, unpack_event,
                        update)

# one current unit is 2^16 LSB_I and one charge unit 2^10 LSB_V, so that
# kC = 2^14 charges one unit per unit current over a whole step
UNIT_RAMP = snapshot(i0=0, s=1 << 16, r=0, kl=0, kc=1 << 14)


def uniform(code, t_a=0, t_b=0):
    return [(code, t_a, t_b)] * LANES


def idle_step():
    return [uniform(0)] * 192


def stream(block, words, writes=None, vterms=None):
    writes = writes or {}
    vterms = vterms or {}
    for n, word in enumerate(words):
        block.clock(word=word, strobe=n == 0, write=writes.get(n), vterm=vterms.get(n))


class Rounding(unittest.TestCase):
    def test_ties_go_to_even(self):
        self.assertEqual([rne(x, 1) for x in (1, 3, 5, -1, -3, -5)], [0, 2, 2, 0, -2, -2])

    def test_non_ties_go_to_nearest(self):
        self.assertEqual([rne(x, 2) for x in (5, 7, -5, -7)], [1, 2, -1, -2])


class Decode(unittest.TestCase):
    def test_step_end(self):
        self.assertEqual(interval(0, 4095), (0, 4096, False))
        self.assertEqual(interval(4095, 4095), (4095, 4096, False))

    def test_swap_sets_order(self):
        self.assertEqual(interval(3000, 1000), (1000, 3000, True))
        self.assertEqual(interval(1000, 1000), (1000, 1000, False))

    def test_swapped_stamps_give_the_same_update(self):
        for code in (1, 2):
            swapped = update(code, 3000, 1000, 5000, UNIT_RAMP)
            ordered = update(code, 1000, 3000, 5000, UNIT_RAMP)
            self.assertTrue(swapped.order)
            self.assertFalse(ordered.order)
            self.assertEqual(swapped.vc_new, ordered.vc_new)
            self.assertEqual(swapped.v_ins, ordered.v_ins)

    def test_ignored_stamps_raise_no_order(self):
        for code in (0, 3):
            swapped = update(code, 3000, 1000, 5000, UNIT_RAMP)
            plain = update(code, 0, 0, 5000, UNIT_RAMP)
            self.assertFalse(swapped.order)
            self.assertEqual((swapped.dv, swapped.vc_new, swapped.v_ins),
                             (plain.dv, plain.vc_new, plain.v_ins))

    def test_event_slice_layout(self):
        word = pack_event([(0, 0, 0), (2, 0x123, 0x456)] + [(0, 0, 0)] * 4)
        self.assertEqual(word, (2 << 24 | 0x456 << 12 | 0x123) << 26)
        self.assertEqual(unpack_event(word)[1], (2, 0x123, 0x456))


class Codes(unittest.TestCase):
    def test_code10_quarter_interval_uses_width(self):
        result = update(2, 0, 1024, 0, UNIT_RAMP)
        self.assertEqual((result.i_mid, result.wk, result.p), (8192, 4096, 32))
        self.assertEqual(result.dv, 480)
        self.assertEqual((result.vc_mid, result.v_ins), (240, 180))

    def test_code10_equal_stamps_inserts_whole_step(self):
        result = update(2, 1000, 1000, 0, UNIT_RAMP)
        self.assertEqual((result.dv, result.v_ins), (512, 256))
        blocked = update(3, 1000, 1000, 0, UNIT_RAMP)
        self.assertEqual((blocked.dv, blocked.v_ins), (512, 256))

    def test_whole_step_stamps(self):
        inserted = update(1, 0, 4095, 0, UNIT_RAMP)
        self.assertEqual((inserted.i_mid, inserted.wk, inserted.dv, inserted.v_ins),
                         (32768, 1 << 14, 512, 256))
        bypassed = update(2, 0, 4095, 0, UNIT_RAMP)
        self.assertEqual((bypassed.dv, bypassed.v_ins), (0, 0))

    def test_last_stamp_at_step_end_is_one_wide(self):
        result = update(1, 4095, 4095, 0, snapshot(i0=1 << 16, s=0, r=0, kl=0, kc=1 << 16))
        self.assertEqual((result.wk, result.p), (16, 1))

    def test_bypassed(self):
        result = update(0, 0, 4095, 7000, UNIT_RAMP)
        self.assertEqual((result.dv, result.vc_new, result.v_ins), (0, 7000, 0))

    def test_blocked_follows_charging(self):
        discharging = snapshot(i0=-(1 << 16), s=0, r=0, kl=0, kc=1 << 14)
        self.assertFalse(discharging.charging)
        result = update(3, 0, 4095, 7000, discharging)
        self.assertEqual((result.dv, result.vc_new, result.v_ins), (0, 7000, 0))

    def test_midpoint_voltage_rounds_half_charge(self):
        self.assertEqual(update(3, 0, 0, 100, ArmEntry(q_full=3, charging=True)).vc_mid, 102)
        self.assertEqual(update(3, 0, 0, 100, ArmEntry(q_full=1, charging=True)).vc_mid, 100)


class Ties(unittest.TestCase):
    def i_mid(self, i0, s, t_a=0, t_b=4095):
        return update(1, t_a, t_b, 0, ArmEntry(i0=i0, s=s)).i_mid

    def test_tie_with_odd_start_current(self):
        self.assertEqual(self.i_mid(1, 1), 1)
        self.assertEqual(self.i_mid(1, 1, 1024, 3072), 1)
        self.assertEqual(self.i_mid(1, -1), 1)

    def test_tie_with_even_start_current(self):
        self.assertEqual(self.i_mid(2, 1), 2)
        self.assertEqual(self.i_mid(2, -1), 2)

    def test_tie_rounding_up_on_odd_product(self):
        self.assertEqual(self.i_mid(1, 3), 3)
        self.assertEqual(self.i_mid(2, 3), 4)
        self.assertEqual(self.i_mid(1, -3), -1)


class Saturation(unittest.TestCase):
    def test_midpoint_current(self):
        self.assertEqual(update(1, 4095, 4095, 0, ArmEntry(i0=131071, s=131071)).i_mid, 131071)
        self.assertEqual(update(1, 4095, 4095, 0, ArmEntry(i0=-131072, s=-131072)).i_mid, -131072)

    def test_capacitor_at_full_scale(self):
        result = update(3, 0, 0, VC_MASK - 100, UNIT_RAMP)
        self.assertEqual((result.vc_new, result.vc_mid, result.v_ins), (VC_MASK, VC_MASK, VC_MASK))
        self.assertEqual((result.full_scale, result.zero), (True, False))

    def test_capacitor_at_zero(self):
        falling = snapshot(i0=-(1 << 16), s=0, r=0, kl=0, kc=1 << 14)
        result = update(1, 0, 4095, 1000, falling)
        self.assertEqual((result.dv, result.vc_new, result.vc_mid, result.v_ins), (-1024, 0, 488, 488))
        self.assertEqual((result.full_scale, result.zero), (False, True))

    def test_exact_limits_are_not_saturation(self):
        result = update(3, 0, 0, VC_MASK - 512, UNIT_RAMP)
        self.assertEqual((result.vc_new, result.full_scale), (VC_MASK, False))

    def test_slope_at_both_ends(self):
        rising = close(snapshot(i0=0, s=0, r=0, kl=262143, kc=0), 0, VC_MASK)
        self.assertEqual((rising.di, rising.i_next, rising.saturated), (131071, 131071, True))
        falling = close(snapshot(i0=0, s=0, r=0, kl=262143, kc=0), 192 * VC_MASK, 0)
        self.assertEqual((falling.di, falling.saturated), (-131072, True))

    def test_next_current_at_both_ends(self):
        low = close(snapshot(i0=-131070, s=0, r=0, kl=1 << 16, kc=0), 1600 << 8, 0)
        self.assertEqual((low.di, low.i_next, low.saturated), (-6, -131072, True))
        high = close(snapshot(i0=131070, s=0, r=0, kl=1 << 16, kc=0), 0, 1600)
        self.assertEqual((high.di, high.i_next, high.saturated), (6, 131071, True))

    def test_block_sets_status_and_state_bits(self):
        block = Block()
        block.table[0] = UNIT_RAMP
        block.bank[0][0] = VC_MASK - 10
        block.bank[1][0] = 10
        word = [(3, 0, 0), (2, 0, 4095)] + [(0, 0, 0)] * 4
        block.clock(word=word, strobe=True)
        self.assertEqual(block.read(STATUS_ADDRESS) & VC_SAT, VC_SAT)
        self.assertEqual(block.state(0, 0), 3 | 1 << 2)
        self.assertEqual(block.vc(1, 0), 10)
        self.assertEqual(block.state(1, 0), 2)


class ArmStage(unittest.TestCase):
    def test_close(self):
        result = close(snapshot(i0=1000, s=0, r=4096, kl=1 << 16, kc=0), 192 * 256, 5000)
        self.assertEqual((result.v_arm, result.e, result.di, result.i_next), (192, 3808, 15, 1015))
        self.assertFalse(result.saturated)

    def test_arm_voltage_ties(self):
        entry = ArmEntry()
        self.assertEqual(close(entry, 384, 0).v_arm, 2)
        self.assertEqual(close(entry, 640, 0).v_arm, 2)
        self.assertEqual(close(entry, 192 * VC_MASK, 0).v_arm, 12582911)

    def test_snapshot_uses_new_current(self):
        entry = snapshot(i0=1000, s=24, r=8192, kl=5, kc=4096)
        self.assertEqual((entry.q_full, entry.charging, entry.ri0), (4, True, 2000))
        self.assertFalse(snapshot(i0=5, s=-10, r=0, kl=0, kc=0).charging)
        self.assertTrue(snapshot(i0=5, s=-9, r=0, kl=0, kc=0).charging)

    def test_close_updates_table(self):
        block = Block()
        block.clock(write=(4 * 2 + 0, 8192))
        block.clock(write=(4 * 2 + 1, 1 << 16))
        block.clock(write=(4 * 2 + 2, 4096))
        block.table[2] = snapshot(i0=1000, s=0, r=4096, kl=1 << 16, kc=0)
        run_step(block, idle_step(), [0, 0, 4808, 0, 0, 0])
        self.assertEqual(block.arms[2][1:], (2, 0, 1015))
        self.assertEqual(block.table[2], snapshot(i0=1015, s=15, r=8192, kl=1 << 16, kc=4096))


class Snapshot(unittest.TestCase):
    def setUp(self):
        self.block = Block()
        for address, value in ((1, 4096), (2, 1 << 16)):
            self.block.clock(write=(address, value))
        words = [[(1, 0, 4095), (2, 700, 700)] + [(0, 0, 0)] * 4] * 32 + [uniform(0)] * 160
        self.words = words

    def test_scale_write_after_close_waits_for_next_close(self):
        block = self.block
        run_step(block, self.words, [1 << 22] + [0] * 5)
        block.idle(6)
        stream(block, self.words, writes={100: (2, 1 << 17)})
        block.idle(58)
        self.assertEqual(block.table[0].kc, 1 << 16)
        self.assertEqual(block.table[0].q_full, 96)

        block.idle(6)
        stream(block, self.words)
        block.idle(58)
        step2 = block.vcap[-192:]
        self.assertTrue(all(lanes[0] == lanes[1] == 96 for _, lanes in step2[:32]))
        self.assertEqual(block.table[0].kc, 1 << 17)
        self.assertEqual(block.table[0].q_full, 320)

        block.idle(6)
        stream(block, self.words)
        step3 = block.vcap[-192:]
        self.assertTrue(all(lanes[0] == lanes[1] == 416 for _, lanes in step3[:32]))

    def test_write_at_close_edge_is_in_snapshot(self):
        for word, expected in ((31 + ARM_LATENCY, 1 << 17), (32 + ARM_LATENCY, 1 << 16)):
            block = Block()
            block.clock(write=(2, 1 << 16))
            stream(block, idle_step(), writes={word: (2, 1 << 17)})
            block.idle(58)
            self.assertEqual(block.table[0].kc, expected)
            self.assertEqual(block.read(2), 1 << 17)


    def test_strobe_before_entry_write_keeps_old_entry(self):
        # arm 0's last word at cycle c, the next strobe at c + 24 or c + 25
        for gap, expected in ((24, 0), (25, 1 << 16)):
            block = Block()
            block.clock(write=(2, 1 << 16))
            stream(block, self.words[:32 + gap - 1])
            block.clock(word=uniform(0), strobe=True)
            self.assertEqual(block.loaded.kc, expected)


class TerminalVoltage(unittest.TestCase):
    def setUp(self):
        self.block = Block()
        for arm in range(ARMS):
            self.block.clock(write=(4 * arm + 1, 1 << 16))
            self.block.table[arm] = snapshot(i0=0, s=0, r=0, kl=1 << 16, kc=0)

    def currents(self, first=0):
        return [i_next for _, _, _, i_next in self.block.arms[first:first + ARMS]]

    def test_word_before_strobe_belongs_to_step(self):
        self.block.clock(vterm=(0, 25600))
        stream(self.block, idle_step())
        self.block.idle(30)
        self.assertEqual(self.currents(), [100, 0, 0, 0, 0, 0])

    def test_word_in_strobe_cycle_belongs_to_next_step(self):
        stream(self.block, idle_step(), vterms={0: (0, 25600)})
        self.block.idle(30)
        stream(self.block, idle_step())
        self.block.idle(30)
        self.assertEqual(self.currents(0), [0] * ARMS)
        self.assertEqual(self.currents(ARMS), [100, 0, 0, 0, 0, 0])

    def test_word_during_step_waits(self):
        self.block.clock(vterm=(3, 25600))
        stream(self.block, idle_step(), vterms={10: (3, 51200)})
        self.block.idle(30)
        stream(self.block, idle_step())
        self.block.idle(30)
        self.assertEqual(self.currents(0)[3], 100)
        self.assertEqual(self.currents(ARMS)[3], 100 + 200)

    def test_later_word_replaces(self):
        self.block.clock(vterm=(5, 25600))
        self.block.clock(vterm=(5, 12800))
        stream(self.block, idle_step())
        self.block.idle(30)
        self.assertEqual(self.currents()[5], 50)

    def test_arms_six_and_seven_are_ignored(self):
        self.block.clock(vterm=(6, 25600))
        self.block.clock(vterm=(7, 25600))
        stream(self.block, idle_step())
        self.block.idle(30)
        self.assertEqual(self.currents(), [0] * ARMS)

    def test_strobe_before_last_close_keeps_step_set(self):
        self.block.clock(vterm=(5, 25600))
        stream(self.block, idle_step(), vterms={191: (5, 51200)})
        stream(self.block, idle_step())
        self.block.idle(30)
        self.assertEqual(self.currents(0)[5], 100)
        self.assertEqual(self.currents(ARMS)[5], 300)


class Sequencing(unittest.TestCase):
    def test_output_cycles(self):
        block = Block()
        block.idle(5)
        stream(block, idle_step())
        block.idle(30)
        self.assertEqual(block.vcap[0][0], 5 + VCAP_LATENCY)
        self.assertEqual([cycle for cycle, _, _, _ in block.arms],
                         [5 + 32 * arm + 31 + ARM_LATENCY for arm in range(ARMS)])

    def test_first_step_runs_on_zero_table(self):
        block = Block()
        block.clock(write=(2, 200000))
        block.clock(write=(1, 200000))
        run_step(block, [uniform(3)] * 32 + [uniform(1, 0, 4095)] * 160, [VC_MASK] * ARMS)
        self.assertTrue(all(lanes == [0] * LANES for _, lanes in block.vcap))
        self.assertEqual(block.arms[0][2:], (0, 0))
        self.assertEqual(block.table[0], snapshot(i0=0, s=0, r=0, kl=200000, kc=200000))

    def test_bank_word_halves(self):
        block = Block()
        block.table[0] = UNIT_RAMP
        block.clock(word=uniform(3), strobe=True)
        block.clock(word=uniform(2, 0, 1024))
        for lane in range(LANES):
            self.assertEqual(block.bank[lane][0], (512 | 3 << 24) | (480 | 2 << 24) << 32)

    def test_early_strobe(self):
        block = Block()
        block.table[1] = snapshot(i0=77, s=0, r=0, kl=0, kc=0)
        stream(block, idle_step()[:40])
        stream(block, idle_step())
        block.idle(30)
        self.assertEqual(block.read(STATUS_ADDRESS) & STEP_EARLY, STEP_EARLY)
        self.assertEqual([arm for _, arm, _, _ in block.arms], [0] + list(range(ARMS)))
        self.assertEqual(len(block.vcap), 40 + 192)
        self.assertEqual(block.arms[2][3], 77)

    def test_missing_strobe(self):
        block = Block()
        block.clock(word=uniform(0))
        self.assertEqual(block.read(STATUS_ADDRESS), STEP_LATE | READY)
        self.assertEqual(block.vcap, [])
        block.clock(write=(STATUS_ADDRESS, STEP_LATE))
        stream(block, idle_step())
        block.clock(word=uniform(0))
        self.assertEqual(block.read(STATUS_ADDRESS), STEP_LATE | READY)
        self.assertEqual(len(block.vcap), 192)

    def test_order_status(self):
        block = Block()
        block.clock(word=[(1, 20, 10)] + [(0, 0, 0)] * 5, strobe=True)
        self.assertEqual(block.read(STATUS_ADDRESS) & ORDER, ORDER)


class Registers(unittest.TestCase):
    def test_map(self):
        block = Block()
        block.clock(write=(0x015, 0xffffffff))
        block.clock(write=(0x003, 5))
        block.clock(write=(0x018, 5))
        block.clock(write=(0x200, 5))
        self.assertEqual(block.read(0x015), 0x3ffff)
        self.assertEqual([block.read(address) for address in (0x003, 0x018, 0x200)], [0, 0, 0])
        self.assertEqual(block.read(STATUS_ADDRESS), READY)

    def test_write_one_clears(self):
        block = Block()
        block.status = ORDER | VC_SAT | ARM_SAT
        block.clock(write=(STATUS_ADDRESS, VC_SAT | READY))
        self.assertEqual(block.read(STATUS_ADDRESS), ORDER | ARM_SAT | READY)

    def test_set_wins_over_clear(self):
        block = Block()
        block.status = ORDER
        block.clock(word=[(1, 20, 10)] + [(0, 0, 0)] * 5, strobe=True,
                    write=(STATUS_ADDRESS, ORDER))
        self.assertEqual(block.read(STATUS_ADDRESS) & ORDER, ORDER)


class Vectors(unittest.TestCase):
    def test_committed_vectors_match_generator(self):
        committed = gen_vectors.VECTORS
        with tempfile.TemporaryDirectory() as scratch:
            for name, case in gen_vectors.CASES.items():
                gen_vectors.write_case(name, case, Path(scratch) / name)
                for fresh in sorted((Path(scratch) / name).iterdir()):
                    kept = committed / name / fresh.name
                    self.assertTrue(kept.is_file(), f"{kept} is missing")
                    self.assertEqual(kept.read_text(), fresh.read_text(), f"{name}/{fresh.name}")

    def test_files_replay_through_the_model(self):
        for name in gen_vectors.CASES:
            folder = gen_vectors.VECTORS / name

            def values(file_name):
                return [int(line, 16) for line in (folder / file_name).read_text().split()]

            steps = values("meta.memh")[0]
            scales, vterm, events = values("scales.memh"), values("vterm.memh"), values("events.memh")
            block = Block()
            for index, value in enumerate(scales):
                block.clock(write=(4 * (index // 3) + index % 3, value))
            for step in range(steps):
                words = [[(event >> (26 * lane + 24) & 3, event >> (26 * lane) & 0xfff,
                           event >> (26 * lane + 12) & 0xfff) for lane in range(LANES)]
                         for event in events[192 * step:192 * (step + 1)]]
                run_step(block, words, vterm[ARMS * step:ARMS * (step + 1)])

            vcap = [[word >> (24 * lane) & VC_MASK for lane in range(LANES)]
                    for word in values("vcap.memh")]
            self.assertEqual(vcap, [lanes for _, lanes in block.vcap], name)
            arms = [(word >> 18, (word & 0x3ffff) - ((word & 0x20000) << 1))
                    for word in values("arms.memh")]
            self.assertEqual(arms, [(v_arm, i_next) for _, _, v_arm, i_next in block.arms], name)


if __name__ == "__main__":
    unittest.main()
