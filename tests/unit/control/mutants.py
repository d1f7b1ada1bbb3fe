#!/usr/bin/env python3
import pathlib
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[3]
out = root / "build" / "control" / "mutants"

mutants = [
    ("dfe_pmc_mod.sv", "assign wr_link = link & fresh & ~release_seen;", "assign wr_link = link;",
     "the write side emits between a release and the flush"),
    ("dfe_pmc_mod.sv", "wr_stop & wr_idle & (wr_empty | ~bb_link_s)", "wr_stop & wr_idle",
     "drained ignores words in the FIFO"),
    ("dfe_pmc_hclk.sv", "mod_alive_s ? mod_drained_s : ~bb_link_s", "mod_drained_s",
     "no drained substitute while the mod domain is in reset"),
    ("dfe_cmd.sv", "~cfg_profile_en[addr[7:6]] & ~(fir_active & (fir_profile == addr[7:6]))", "1'b1",
     "no profile check on coefficient writes"),
    ("dfe_ofifo.sv", "assign take = out_valid & bb_ready & rd_link_s & rrst_q_n;", "assign take = out_valid & rd_link_s & rrst_q_n;",
     "read pointer moves without bb_ready"),
    ("dfe_regs.sv", "assign start_apply = (state == CH_IDLE) & channel_open & dirty & ~cfg_write_hold;",
     "assign start_apply = 1'b0;", "configuration never applied"),
    ("dfe_ahb.sv", "caught1 <= ~rst_n & hsel & hready & htrans[1];", "caught1 <= 1'b0;",
     "a transfer during the reset release is answered by the reset state"),
    ("dfe_ahb.sv", "(local_space & write & read_only)", "1'b0",
     "decode errors not reported"),
]

sources = ["dfe_pkg.sv", "dfe_sync.sv", "dfe_rst_sync.sv", "dfe_icg.sv", "dfe_clk_mux.sv", "dfe_sram.sv",
           "dfe_ofifo.sv", "dfe_pmc_hclk.sv", "dfe_pmc_mod.sv", "dfe_pmc_bb.sv", "dfe_pmc.sv", "dfe_cmd.sv",
           "dfe_regs.sv", "dfe_ahb.sv"]
bench = root / "tests" / "unit" / "control"

survivors = 0
for number, (name, old, new, what) in enumerate(mutants):
    folder = out / str(number)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for source in sources:
        shutil.copy(root / "rtl" / source, folder / source)
    text = (folder / name).read_text()
    if old not in text:
        print(f"mutant {number}: pattern not found in {name}")
        survivors += 1
        continue
    (folder / name).write_text(text.replace(old, new, 1))
    files = [str(folder / source) for source in sources]
    files += [str(bench / "models" / "kit_cells.sv"), str(bench / "models" / "sram_model.sv"), str(bench / "tb_control.sv")]
    subprocess.run(["iverilog", "-g2012", "-s", "tb_control", "-o", str(folder / "tb.vvp")] + files,
                   check=True, capture_output=True)
    caught = False
    for seed in range(1, 5):
        result = subprocess.run(["vvp", "-n", str(folder / "tb.vvp"), f"+seed={seed}"], capture_output=True, text=True)
        if "PASS" not in result.stdout.splitlines():
            caught = True
            break
    print(f"mutant {number} ({what}): {'caught' if caught else 'SURVIVED'}")
    if not caught:
        survivors += 1

sys.exit(1 if survivors else 0)
