PRBS_I = (15, 14, 0x1D2B)
PRBS_Q = (17, 14, 0x1A5E3)

HISTORY = 19
DRAIN_LAST = 6

IDLE = 0
SLOT = 1
DRAIN = 2


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def lfsr_step(state, length, tap):
    bit = ((state >> (length - 1)) ^ (state >> (tap - 1))) & 1
    return ((state << 1) | bit) & ((1 << length) - 1), bit


def prbs_bits(count):
    """First count DAC bits of a slot, as (I bit, Q bit) pairs."""
    state_i = PRBS_I[2]
    state_q = PRBS_Q[2]
    bits = []
    for _ in range(count):
        state_i, bit_i = lfsr_step(state_i, PRBS_I[0], PRBS_I[1])
        state_q, bit_q = lfsr_step(state_q, PRBS_Q[0], PRBS_Q[1])
        bits.append((bit_i, bit_q))
    return bits


def split(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def join(low, high):
    return (unsigned(high, 16) << 16) | unsigned(low, 16)


def history_value(entry, rail):
    valid, bit_i, bit_q = entry
    if not valid:
        return 0
    bit = bit_i if rail == 0 else bit_q
    return 1 if bit else -1


class Lms:
    """Registers of dfe_lms. cycle() is one edge of clk_cal."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = IDLE
        self.drain_count = 0
        self.slot_run = 0
        self.slot_ran = 0
        self.blocked = 1
        self.store_req = 0
        self.work_dirty = 0
        self.advanced = (0, 0)
        self.slot_cfg = (0, 0, 0, 0)

        self.lfsr_i = 0
        self.lfsr_q = 0
        self.dac_bits = 0
        self.dac_en = 0
        self.history = [(0, 0, 0)] * HISTORY

        # input term pipeline
        self.ud = (0, 0, 0, 0, 0)
        self.ud_delay = [(0, 0, 0, 0, 0)] * 4
        self.parts = (0, 0, 0, 0, 0)
        self.products = (0, 0, 0, 0)
        self.term = (0, 0)

        # recursion
        self.state = (0, 0)
        self.state_prev = (0, 0)
        self.y_hold = (0, 0)
        self.pole = (0, 0)
        self.pole_round = (0, 0)
        self.sums = (0, 0, 0, 0)

        # adaptation
        self.stepped = 0
        self.err = (0, 0, 0, 0, (0, 0, 0, 0, 0), 0)
        self.m1 = dict(p=(0, 0, 0, 0), te=(0, 0), d=(0, 0), e=(0, 0), u=(0, 0, 0, 0), valid=0)
        self.m2 = dict(gp=(0, 0), gg=(0, 0), gc=(0, 0), t=(0, 0), valid=0)
        self.tau_sum = 0
        self.tau_valid = 0
        self.pacc = [0, 0]
        self.gacc = [0, 0]
        self.gcacc = [0, 0]
        self.tacc = 0

    # outputs from registers
    def gain(self):
        return self.gacc[0] >> 8, self.gacc[1] >> 8

    def image_gain(self):
        return self.gcacc[0] >> 8, self.gcacc[1] >> 8

    def tau(self):
        return self.tacc >> 12

    def work_g(self):
        return join(*self.gain())

    def work_gc(self):
        return join(*self.image_gain())

    def work_pt(self):
        return (unsigned(self.pole[1], 10) << 22) | (unsigned(self.pole[0], 10) << 12) | self.tau()

    def work_s(self):
        return join(*self.state)

    def idle(self, cal_valid):
        return self.phase == IDLE and not cal_valid

    def busy(self, cal_valid):
        return (self.phase != IDLE or cal_valid or self.blocked
                or self.store_req or self.work_dirty)

    def dac(self):
        return self.dac_bits, self.dac_en

    def cycle(self, inp, work_ready, load_word0, load_word1, load_data0, load_data1):
        """One edge of clk_cal. inp holds the port values of this cycle."""
        cal_valid = inp["cal_valid"]
        cal_start = inp["cal_start"]
        mod_stop = inp["mod_stop"]
        y_valid = inp["y_valid"]
        loop_delay, mu_p, mu_g, mu_t = self.slot_cfg
        shift_g = mu_g + 2

        run_now = (inp["cfg_cal_en"] and work_ready and not self.blocked
                   and not mod_stop and self.phase == IDLE)
        begin = cal_valid and cal_start and self.phase == IDLE
        advance = (begin and run_now) or (
            self.phase == SLOT and self.slot_run and cal_valid and not cal_start)
        step = y_valid and self.advanced[1] and self.slot_run
        update = self.slot_run

        # slot control
        phase = self.phase
        drain_count = self.drain_count
        slot_run = self.slot_run
        slot_ran = self.slot_ran
        store_req = 0
        work_dirty = 0
        slot_cfg = self.slot_cfg
        if self.phase == IDLE:
            if begin:
                phase = SLOT
                slot_run = 1 if run_now else 0
                slot_ran = slot_run
                slot_cfg = (inp["cfg_loop_delay"], inp["cfg_mu_p"], inp["cfg_mu_g"], inp["cfg_mu_t"])
        elif self.phase == SLOT:
            if mod_stop:
                slot_run = 0
            if not cal_valid:
                phase = DRAIN
                drain_count = 0
        else:
            if mod_stop:
                slot_run = 0
            drain_count = self.drain_count + 1
            if self.drain_count == DRAIN_LAST:
                phase = IDLE
                drain_count = 0
                store_req = 1 if (self.slot_run and not mod_stop) else 0
                work_dirty = 1 if (self.slot_ran and not store_req) else 0
                slot_run = 0
                slot_ran = 0
        blocked = self.blocked and cal_valid

        # prbs and dac bits
        lfsr_i = self.lfsr_i
        lfsr_q = self.lfsr_q
        history = self.history
        dac_bits = 0
        dac_en = 0
        if advance:
            start_i = PRBS_I[2] if begin else self.lfsr_i
            start_q = PRBS_Q[2] if begin else self.lfsr_q
            lfsr_i, bit_i = lfsr_step(start_i, PRBS_I[0], PRBS_I[1])
            lfsr_q, bit_q = lfsr_step(start_q, PRBS_Q[0], PRBS_Q[1])
            older = [(0, 0, 0)] * (HISTORY - 1) if begin else self.history[:HISTORY - 1]
            history = [(1, bit_i, bit_q)] + older
            if not mod_stop:
                dac_bits = bit_i | (bit_q << 1)
                dac_en = 1

        # input parts from the bit history, two samples ahead
        if self.phase == SLOT and self.slot_run and cal_valid:
            newer = self.history[1 + loop_delay]
            older = self.history[2 + loop_delay]
            first_re = history_value(newer, 0)
            first_im = history_value(newer, 1)
            ud = (first_re, first_im, history_value(older, 0) - first_re,
                  history_value(older, 1) - first_im, self.tau())
        else:
            ud = (0, 0, 0, 0, 0)

        # input term 64 X + 4 (tau/4) (D/64), near 512 (g u_d + gc conj(u_d))
        a1, a2, a3, a4 = self.sums
        v_re, v_im, d_re, d_im, tau_ud = self.ud
        parts = (a1 * v_re + a2 * v_im, a3 * v_re + a4 * v_im,
                 a1 * d_re + a2 * d_im, a3 * d_re + a4 * d_im, tau_ud)
        x_re, x_im, dx_re, dx_im, tau_parts = self.parts
        products = (x_re, x_im, (tau_parts >> 2) * (dx_re >> 6), (tau_parts >> 2) * (dx_im >> 6))
        term = ((self.products[0] << 6) + (self.products[2] << 2) + 256,
                (self.products[1] << 6) + (self.products[3] << 2) + 256)
        ud_delay = [self.ud] + self.ud_delay[:3]

        # recursion
        state = self.state
        state_prev = self.state_prev
        y_hold = self.y_hold
        if step:
            p_re, p_im = self.pole
            s_re, s_im = self.state
            acc_re = p_re * s_re - p_im * s_im + self.term[0]
            acc_im = p_re * s_im + p_im * s_re + self.term[1]
            state = (sat(acc_re >> 9, 16), sat(acc_im >> 9, 16))
        elif load_word1:
            state = split(load_data1)
        if step:
            state_prev = self.state
            y_hold = (inp["y_i"], inp["y_q"])

        # error register
        e_re = 16 * self.y_hold[0] - self.state[0]
        e_im = 16 * self.y_hold[1] - self.state[1]
        regress_re, regress_im = self.state_prev
        err = (e_re, e_im, regress_re, regress_im, self.ud_delay[3], self.stepped)

        # first product stage
        e_re, e_im, s1_re, s1_im, eu, valid = self.err
        v_re, v_im, d_re, d_im, tau_e = eu
        m1 = dict(
            p=((e_re >> 5) * (s1_re >> 6), (e_im >> 5) * (s1_im >> 6),
               (e_im >> 5) * (s1_re >> 6), (e_re >> 5) * (s1_im >> 6)),
            te=((tau_e >> 4) * (e_re >> 4), (tau_e >> 4) * (e_im >> 4)),
            d=(a1 * d_re + a2 * d_im, a3 * d_re + a4 * d_im),
            e=(e_re, e_im),
            u=(v_re, v_im, d_re, d_im),
            valid=valid)

        # second product stage
        p_a, p_b, p_c, p_d = self.m1["p"]
        m1_re, m1_im = self.m1["e"]
        te_re, te_im = self.m1["te"]
        v_re, v_im, d_re, d_im = self.m1["u"]
        q_a = (m1_re << 12) * v_re + (te_re << 8) * d_re
        q_b = (m1_im << 12) * v_im + (te_im << 8) * d_im
        q_c = (m1_im << 12) * v_re + (te_im << 8) * d_re
        q_d = (m1_re << 12) * v_im + (te_re << 8) * d_im
        m2 = dict(
            gp=(p_a + p_b, p_c - p_d),
            gg=(q_a + q_b, q_c - q_d),
            gc=(q_a - q_b, q_c + q_d),
            t=((m1_re >> 5) * (self.m1["d"][0] >> 8), (m1_im >> 5) * (self.m1["d"][1] >> 8)),
            valid=self.m1["valid"])

        # accumulators
        pacc = list(self.pacc)
        gacc = list(self.gacc)
        gcacc = list(self.gcacc)
        if self.m2["valid"] and update:
            for part in (0, 1):
                pacc[part] = sat(self.pacc[part] + ((self.m2["gp"][part] << 9) >> mu_p), 24)
                gacc[part] = sat(self.gacc[part] + (self.m2["gg"][part] >> shift_g), 24)
                gcacc[part] = sat(self.gcacc[part] + (self.m2["gc"][part] >> shift_g), 24)
        if load_word0:
            g_re, g_im = split(load_data0)
            p_word = load_data1
            pacc = [wrap(p_word >> 12, 10) << 14, wrap(p_word >> 22, 10) << 14]
            gacc = [g_re << 8, g_im << 8]
        if load_word1:
            gc_re, gc_im = split(load_data0)
            gcacc = [gc_re << 8, gc_im << 8]
        tau_sum = self.m2["t"][0] + self.m2["t"][1]
        tau_valid = self.m2["valid"]

        tacc = self.tacc
        if self.tau_valid and update:
            tacc = min(max(self.tacc + ((self.tau_sum << 11) >> mu_t), 0), (1 << 24) - 1)
        if load_word0:
            tacc = (load_data1 & 0xFFF) << 12

        pole_round = tuple(sat((value + 8192) >> 14, 10) for value in self.pacc)
        pole = self.pole_round

        g_re, g_im = self.gain()
        gc_re, gc_im = self.image_gain()
        sums = (g_re + gc_re, gc_im - g_im, g_im + gc_im, g_re - gc_re)

        # commit
        self.stepped = 1 if step else 0
        self.phase = phase
        self.drain_count = drain_count
        self.slot_run = slot_run
        self.slot_ran = slot_ran
        self.blocked = blocked
        self.store_req = store_req
        self.work_dirty = work_dirty
        self.advanced = (1 if advance else 0, self.advanced[0])
        self.slot_cfg = slot_cfg
        self.lfsr_i = lfsr_i
        self.lfsr_q = lfsr_q
        self.history = history
        self.dac_bits = dac_bits
        self.dac_en = dac_en
        self.ud = ud
        self.ud_delay = ud_delay
        self.parts = parts
        self.products = products
        self.term = term
        self.state = state
        self.state_prev = state_prev
        self.y_hold = y_hold
        self.err = err
        self.m1 = m1
        self.m2 = m2
        self.pacc = pacc
        self.gacc = gacc
        self.gcacc = gcacc
        self.tau_sum = tau_sum
        self.tau_valid = tau_valid
        self.tacc = tacc
        self.pole_round = pole_round
        self.pole = pole
        self.sums = sums
