from .lms import Lms, join, sat, split, unsigned, wrap

IDLE = 0
STORE = 1
LOAD = 2
LOAD_WAIT = 3
COMMAND = 4

NONE = 0
LOAD_FIRST = 1
LOAD_SECOND = 2
COMMAND_DONE = 3

MAP_LAST = 44


def irc_words(gain, image_gain):
    """IRC words (gamma, phi) from G and GC, Q15."""
    g_re, g_im = gain
    gc_re, gc_im = image_gain
    cross_re = gc_re * g_re - gc_im * g_im
    cross_im = gc_re * g_im + gc_im * g_re
    power = g_re * g_re + g_im * g_im
    if power == 0:
        return 0, 0

    def ratio(numerator, negate):
        quotient = (abs(numerator) * 65536 + power // 2) // power
        negative = (numerator < 0) != negate
        return sat(-quotient if negative else quotient, 16)

    return ratio(cross_re, False), ratio(cross_im, True)


def profile(tau, thresholds):
    return sum(1 for threshold in thresholds if tau >= threshold)


class Sram:
    """Port 0 of one 256 x 32 macro, with the inputs seen at its pins."""

    def __init__(self):
        self.words = [None] * 256
        self.dout = None

    def edge(self, stage):
        if stage["csb"]:
            return
        address = stage["addr"]
        if stage["web"]:
            self.dout = self.words[address]
        else:
            self.words[address] = stage["din"]


def idle_stage(previous=None):
    stage = dict(csb=1, web=1, addr=0, din=0, kind=NONE, sel=0, first=0, second=0)
    if previous is not None:
        stage["addr"] = previous["addr"]
        stage["din"] = previous["din"]
    return stage


class Est:
    def __init__(self):
        self.stage1 = [idle_stage(), idle_stage()]
        self.stage2 = [idle_stage(), idle_stage()]
        self.stage3 = [idle_stage(), idle_stage()]
        self.follow = None
        self.reset()

    def reset(self):
        self.alive = 0
        self.state = IDLE
        self.valid = 0
        self.entry = 0
        self.map_req = 0
        self.slot_done = 0
        self.map_count = 0
        self.map_words = (0, 0)
        self.map_tau = 0
        self.gamma = 0
        self.phi = 0
        self.tau_word = 0
        self.read_kind = NONE
        self.read_sel = 0
        self.read_data = [0, 0]
        self.return_kind = NONE
        self.return_sel = 0
        self.return_read = [0, 0]

    def load_needed(self, cfg):
        return cfg["cfg_cal_en"] and (not self.valid or self.entry != cfg["cfg_cal_index"])

    def work_ready(self, cfg, store_req):
        return (self.valid and self.entry == cfg["cfg_cal_index"]
                and self.state == IDLE and not store_req)

    def load_outputs(self):
        return (self.read_kind == LOAD_FIRST, self.read_kind == LOAD_SECOND,
                self.read_data[0], self.read_data[1])

    def ack(self):
        return self.read_kind == COMMAND_DONE

    def rdata(self):
        return self.read_data[self.read_sel]

    def busy(self, inp):
        return (self.state != IDLE or self.map_req or self.map_count != 0
                or self.slot_done or self.load_needed(inp) or inp["est_req"])

    def profile_est(self, inp):
        return profile(self.tau_word, (inp["cfg_tau_thr0"], inp["cfg_tau_thr1"], inp["cfg_tau_thr2"]))

    def cycle(self, inp, srams, lms_idle, store_req, work_dirty, work, rst_q_n):
        """One edge of clk_cal; work is (g, gc, pt, s) from Lms."""
        work_g, work_gc, work_pt, work_s = work
        cfg_index = inp["cfg_cal_index"]

        state = self.state
        valid = self.valid
        entry = self.entry
        map_req = 0
        slot_done = 0
        issue = [idle_stage(self.stage1[0]), idle_stage(self.stage1[1])]

        def write(word, data0, data1, first=0, second=0):
            for number, data in ((0, data0), (1, data1)):
                issue[number] = dict(csb=0, web=0, addr=word, din=data, kind=NONE, sel=0,
                                     first=first, second=second)

        def read(word, kind):
            for number in (0, 1):
                issue[number] = dict(csb=0, web=1, addr=word, din=self.stage1[number]["din"],
                                     kind=kind, sel=0, first=0, second=0)

        # the second word of a store is issued from a reset-free register
        follow = None
        if self.follow is not None:
            write(self.follow[0], self.follow[1], self.follow[2], second=1)

        if self.state == IDLE and self.alive and self.follow is None:
            if store_req:
                write(2 * self.entry, work_g, work_pt, first=1)
                follow = (2 * self.entry + 1, work_gc, work_s)
                state = STORE
            elif self.load_needed(inp) and lms_idle:
                read(2 * cfg_index, LOAD_FIRST)
                entry = cfg_index
                valid = 0
                state = LOAD
            elif inp["est_req"] and lms_idle:
                sel = inp["est_sel"]
                issue[sel] = dict(csb=0, web=0 if inp["est_we"] else 1, addr=inp["est_addr"],
                                  din=inp["est_wdata"] if inp["est_we"] else self.stage1[sel]["din"],
                                  kind=COMMAND_DONE, sel=sel, first=0, second=0)
                if inp["est_we"] and (inp["est_addr"] >> 1) == self.entry:
                    valid = 0
                state = COMMAND
        elif self.state == STORE:
            state = IDLE
            map_req = 1
            slot_done = 1
        elif self.state == LOAD:
            read(2 * self.entry + 1, LOAD_SECOND)
            state = LOAD_WAIT
        elif self.state == LOAD_WAIT:
            if self.read_kind == LOAD_SECOND:
                state = IDLE
                valid = 1
                map_req = 1
        elif self.state == COMMAND:
            if self.read_kind == COMMAND_DONE:
                state = IDLE
        if work_dirty or not inp["cfg_cal_en"]:
            valid = 0

        # read return, one edge after the macro took the read
        read_data = list(self.read_data)
        read_kind = self.return_kind
        read_sel = self.return_sel
        for number in (0, 1):
            if self.return_read[number]:
                read_data[number] = srams[number].dout
        last = self.stage3
        return_read = [1 if not last[n]["csb"] and last[n]["web"] else 0 for n in (0, 1)]
        if not last[0]["csb"] or not last[1]["csb"]:
            return_kind = last[0]["kind"] if not last[0]["csb"] else last[1]["kind"]
            return_sel = last[0]["sel"] if not last[0]["csb"] else last[1]["sel"]
        else:
            return_kind = NONE
            return_sel = 0
        for number in (0, 1):
            srams[number].edge(last[number])

        # word mapping
        map_count = self.map_count
        map_words = self.map_words
        map_tau = self.map_tau
        gamma = self.gamma
        phi = self.phi
        tau_word = self.tau_word
        if self.map_req:
            map_words = irc_words(split(work_g), split(work_gc))
            map_tau = work_pt & 0xFFF
            map_count = 1
        elif self.map_count == MAP_LAST:
            gamma, phi = self.map_words
            tau_word = self.map_tau
            map_count = 0
        elif self.map_count:
            map_count = self.map_count + 1

        # command stages, reset-free with a synchronous clear
        stage2 = [dict(stage) for stage in self.stage1]
        stage3 = [dict(stage) for stage in self.stage2]
        if not rst_q_n:
            stage2 = [idle_stage(stage) for stage in stage2]
            if not (self.stage2[0]["second"] and self.stage3[0]["first"]):
                stage3 = [idle_stage(stage) for stage in stage3]

        self.alive = 1
        self.state = state
        self.valid = valid
        self.entry = entry
        self.map_req = map_req
        self.slot_done = slot_done
        self.stage1 = issue
        self.follow = follow
        self.stage2 = stage2
        self.stage3 = stage3
        self.read_kind = read_kind
        self.read_sel = read_sel
        self.read_data = read_data
        self.return_kind = return_kind
        self.return_sel = return_sel
        self.return_read = return_read
        self.map_count = map_count
        self.map_words = map_words
        self.map_tau = map_tau
        self.gamma = gamma
        self.phi = phi
        self.tau_word = tau_word


PORT_DEFAULTS = dict(
    rst_n=1, rst_q_n=1, clock=1,
    cal_valid=0, cal_start=0, y_valid=0, y_i=0, y_q=0, mod_stop=0,
    cfg_cal_en=0, cfg_loop_delay=0, cfg_mu_p=7, cfg_mu_g=6, cfg_mu_t=8,
    cfg_cal_index=0, cfg_tau_thr0=0x400, cfg_tau_thr1=0x800, cfg_tau_thr2=0xC00,
    est_req=0, est_we=0, est_sel=0, est_addr=0, est_wdata=0)


class Calibration:
    """dfe_lms and dfe_est with u_est0 and u_est1, one call per clk_cal cycle."""

    def __init__(self):
        self.lms = Lms()
        self.est = Est()
        self.srams = [Sram(), Sram()]
        self.writes = []
        self.cycle_count = 0

    def outputs(self, inp):
        lms = self.lms
        est = self.est
        dac_bits, dac_en = lms.dac()
        return dict(
            dac_bits=dac_bits, dac_en=dac_en,
            irc_gamma=unsigned(est.gamma, 16), irc_phi=unsigned(est.phi, 16),
            profile_est=est.profile_est(inp),
            est_ack=1 if est.ack() else 0,
            est_rdata=est.rdata() if est.ack() else None,
            slot_done=est.slot_done,
            cal_busy=1 if (lms.busy(inp["cal_valid"]) or est.busy(inp)) else 0)

    def cycle(self, values):
        """Apply the port values of one cycle and clock its closing edge.

        Returns the outputs seen in this cycle, before the edge. With
        clock = 0 the gated clock has no edge at the end of the cycle.
        """
        inp = dict(PORT_DEFAULTS)
        inp.update(values)
        if not inp["rst_n"]:
            self.lms.reset()
            self.est.reset()
        outputs = self.outputs(inp)
        if not inp["clock"]:
            self.cycle_count += 1
            return outputs

        lms = self.lms
        est = self.est
        store_req = lms.store_req
        work = (lms.work_g(), lms.work_gc(), lms.work_pt(), lms.work_s())
        for number in (0, 1):
            stage = est.stage3[number]
            if not stage["csb"] and not stage["web"]:
                self.writes.append((self.cycle_count, number, stage["addr"], stage["din"]))
        load_word0, load_word1, load_data0, load_data1 = est.load_outputs()
        lms_idle = lms.idle(inp["cal_valid"])
        work_dirty = lms.work_dirty
        ready = est.work_ready(inp, store_req)

        lms.cycle(inp, ready, load_word0, load_word1,
                  load_data0 if load_data0 is not None else 0,
                  load_data1 if load_data1 is not None else 0)
        est.cycle(inp, self.srams, lms_idle, store_req, work_dirty, work, inp["rst_q_n"])
        if not inp["rst_n"]:
            self.lms.reset()
            self.est.reset()
        self.cycle_count += 1
        return outputs

    def estimates(self):
        lms = self.lms
        return dict(pole=lms.pole, gain=lms.gain(), image_gain=lms.image_gain(),
                    tau=lms.tau(), state=lms.state)

    def store_entry(self, entry):
        words = [self.srams[number].words[2 * entry + offset] for number in (0, 1) for offset in (0, 1)]
        if any(word is None for word in words):
            return None
        g_word, gc_word, pt_word, s_word = words[0], words[1], words[2], words[3]
        return dict(pole=(wrap(pt_word >> 12, 10), wrap(pt_word >> 22, 10)),
                    gain=split(g_word), image_gain=split(gc_word),
                    tau=pt_word & 0xFFF, state=split(s_word))

    def write_entry(self, entry, pole, gain, image_gain, tau, state):
        pt_word = (unsigned(pole[1], 10) << 22) | (unsigned(pole[0], 10) << 12) | (tau & 0xFFF)
        self.srams[0].words[2 * entry] = join(*gain)
        self.srams[0].words[2 * entry + 1] = join(*image_gain)
        self.srams[1].words[2 * entry] = pt_word
        self.srams[1].words[2 * entry + 1] = join(*state)


def slot_cycles(length, gap_before=4, gap_after=80):
    """Per-cycle port values of one slot with the CIC output timing.

    y values are filled in by the caller; the list gives cal_valid, cal_start
    and y_valid, with y of sample n valid two cycles after cal_valid of n.
    """
    total = gap_before + length + gap_after
    cycles = [dict(cal_valid=0, cal_start=0, y_valid=0, sample=None) for _ in range(total)]
    for n in range(length):
        cycles[gap_before + n]["cal_valid"] = 1
        cycles[gap_before + n + 2]["y_valid"] = 1
        cycles[gap_before + n + 2]["sample"] = n
    cycles[gap_before]["cal_start"] = 1
    return cycles
