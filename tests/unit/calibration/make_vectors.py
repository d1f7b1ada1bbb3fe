import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dfe_model.est import PORT_DEFAULTS, Calibration, slot_cycles  # noqa: E402
from dfe_model.lms import join, unsigned  # noqa: E402
from dfe_model.plant import Loop, SlotStream  # noqa: E402

STIM_FIELDS = (
    ("clock", 1), ("rst_n", 1), ("rst_q_n", 1), ("cal_valid", 1), ("cal_start", 1), ("y_valid", 1),
    ("y_i", 12), ("y_q", 12), ("mod_stop", 1), ("cfg_cal_en", 1), ("cfg_loop_delay", 4),
    ("cfg_mu_p", 4), ("cfg_mu_g", 4), ("cfg_mu_t", 4), ("cfg_cal_index", 7),
    ("cfg_tau_thr0", 12), ("cfg_tau_thr1", 12), ("cfg_tau_thr2", 12),
    ("est_req", 1), ("est_we", 1), ("est_sel", 1), ("est_addr", 8), ("est_wdata", 32))

EXPECT_FIELDS = (
    ("dac_bits", 2), ("dac_en", 1), ("est_ack", 1), ("est_rdata", 32), ("irc_gamma", 16),
    ("irc_phi", 16), ("profile_est", 2), ("slot_done", 1), ("cal_busy", 1))


def pack(values, fields):
    word = 0
    for name, width in fields:
        word = (word << width) | (int(values.get(name) or 0) & ((1 << width) - 1))
    return word


class Bench:
    """Drives the model as the testbench drives the units.

    With gated set, the clock of the units has an edge at the end of a cycle
    only while the slot level is high in that cycle, while cal_busy was high
    in the cycle before, and in reset and four cycles after it, as the clock
    gate control gives it without its drain count.
    """

    def __init__(self, gated):
        self.gated = gated
        self.busy = 1
        self.reset_hold = 0
        self.unit = Calibration()
        self.config = dict(cfg_cal_en=0, cfg_cal_index=5, cfg_loop_delay=2,
                           cfg_mu_p=8, cfg_mu_g=8, cfg_mu_t=9,
                           cfg_tau_thr0=0x300, cfg_tau_thr1=0x4C0, cfg_tau_thr2=0x900)
        self.reset_history = [0, 0]
        self.stim = []
        self.expect = []

    def cycle(self, values=None):
        port = dict(PORT_DEFAULTS)
        port.update(self.config)
        if values:
            port.update(values)
        port["rst_q_n"] = self.reset_history[-2]
        self.reset_history.append(port["rst_n"])
        self.reset_hold = 5 if not port["rst_n"] else max(self.reset_hold - 1, 0)
        if self.gated:
            port["clock"] = 1 if (port["cal_valid"] or self.busy or self.reset_hold) else 0
        outputs = self.unit.cycle(port)
        self.busy = outputs["cal_busy"]
        self.stim.append(pack(port, STIM_FIELDS))
        self.expect.append(pack(outputs, EXPECT_FIELDS))
        return outputs

    def idle(self, count, values=None):
        for _ in range(count):
            self.cycle(values)

    def command(self, write, sel, address, data=0):
        request = dict(est_req=1, est_we=write, est_sel=sel, est_addr=address, est_wdata=data)
        for _ in range(200):
            outputs = self.cycle(request)
            if outputs["est_ack"]:
                return outputs["est_rdata"]
        raise RuntimeError("no acknowledge")

    def write_entry(self, entry, pole, gain, image_gain, tau, state):
        pt_word = (unsigned(pole[1], 10) << 22) | (unsigned(pole[0], 10) << 12) | tau
        self.command(1, 0, 2 * entry, join(*gain))
        self.command(1, 0, 2 * entry + 1, join(*image_gain))
        self.command(1, 1, 2 * entry, pt_word)
        self.command(1, 1, 2 * entry + 1, join(*state))

    def slot(self, stream, length, events=()):
        for index, timing in enumerate(slot_cycles(length, gap_before=2, gap_after=120)):
            values = dict(cal_valid=timing["cal_valid"], cal_start=timing["cal_start"],
                          y_valid=timing["y_valid"])
            if timing["sample"] is not None:
                values["y_i"] = stream.y_i[timing["sample"]]
                values["y_q"] = stream.y_q[timing["sample"]]
            for first, last, change in events:
                if first <= index and (last is None or index < last):
                    values.update(change)
            self.cycle(values)


def main():
    out = Path(sys.argv[1])
    gated = len(sys.argv) > 2 and sys.argv[2] == "gated"
    out.mkdir(parents=True, exist_ok=True)
    loop = Loop(pole=complex(440, -52) / 512, gain=1500 + 1300j, image_gain=30 - 50j,
                delay=2, tau=0.3)
    length = 1024
    stream = SlotStream(loop, length)

    bench = Bench(gated)
    bench.idle(3, dict(rst_n=0))
    bench.idle(6)
    bench.write_entry(5, (400, 0), (9600, 8000), (0, 0), 2048, (0, 0))
    bench.write_entry(6, (420, -40), (11000, 9000), (100, -200), 1500, (10, -10))
    bench.command(0, 1, 11)
    bench.config["cfg_cal_en"] = 1
    bench.idle(80)

    bench.slot(stream, length)
    bench.slot(stream, length, events=[(500, None, dict(cfg_cal_index=6))])
    bench.config["cfg_cal_index"] = 6
    bench.idle(80)
    bench.slot(stream, length, events=[(300, 420, dict(mod_stop=1))])
    bench.idle(20)
    bench.slot(stream, length, events=[(400, 403, dict(rst_n=0))])
    bench.idle(80)
    bench.slot(stream, length)
    # a reset in each cycle around the store write of a short slot
    short = 64
    for offset in range(12):
        bench.slot(stream, short, events=[(short + 9 + offset, short + 11 + offset, dict(rst_n=0))])
        bench.idle(40)
    for address in (10, 11, 12, 13):
        for sel in (0, 1):
            bench.command(0, sel, address)
    bench.idle(10)

    (out / "stim.hex").write_text("".join(f"{word:034x}\n" for word in bench.stim))
    (out / "expect.hex").write_text("".join(f"{word:018x}\n" for word in bench.expect))
    writes = bench.unit.writes
    (out / "writes.hex").write_text("".join(
        f"{cycle:08x}{number:01x}{address:02x}{data:08x}\n" for cycle, number, address, data in writes))
    (out / "counts.txt").write_text(f"{len(bench.stim)} {len(writes)}\n")
    edges = sum(1 for word in bench.stim if word >> 133)
    print(f"{len(bench.stim)} cycles, {edges} clock edges, {len(writes)} store writes")


if __name__ == "__main__":
    main()
