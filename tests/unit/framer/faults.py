#!/usr/bin/env python3
# ==============================================================================
# faults.py
# Planted faults that the framer unit tests must catch
# ==============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# Each fault is planted in a copy of the RTL and must make its test fail.
FAULTS = [
    ("gray_pointer_binary", "shell/cdc_async_fifo.sv",
     "wr_gray <= to_gray(wr_bin + 1'b1);", "wr_gray <= wr_bin + 1'b1;", "cdc_fifo"),
    ("clear_while_peer_open", "shell/cdc_handshake.sv",
     "assign clear = !open && (peer_req_sync || (req && peer_ack_sync));",
     "assign clear = !open;", "cdc_fifo"),
    ("open_before_peer_release", "shell/cdc_handshake.sv",
     "open <= !req && !ack && cleared && !peer_req_sync && !peer_ack_sync;",
     "open <= !req && cleared;", "cdc_fifo"),
    ("fifo_never_full", "shell/cdc_async_fifo.sv",
     "full <= ((push ? to_gray(wr_bin + 1'b1) : wr_gray) ^ rd_gray_sync[STAGES-1]) == FULL_MASK;",
     "full <= 1'b0;", "cdc_fifo"),
    ("pulse_source_reset_unmasked", "shell/cdc_pulse.sv",
     "assign mask = dst_rst | src_in_reset[STAGES-1];", "assign mask = dst_rst;", "cdc_misc"),
    ("bus_ready_ignores_ack", "shell/cdc_bus.sv",
     "assign src_ready = !req && !ack_sync;", "assign src_ready = !req;", "cdc_misc"),
    ("outbuf_no_hold_on_sample_reset", "shell/outbuf.sv",
     "assign queue_hold = (read_state != READ_IDLE) || queue_waiting != 4'd0;",
     "assign queue_hold = 1'b0;", "outbuf"),
    ("outbuf_six_slots_in_five", "shell/outbuf.sv",
     ": (queue_level < 4'(SLOTS));", ": (queue_level <= 4'(SLOTS));", "outbuf"),
    ("outbuf_bin_order_swapped", "shell/outbuf.sv",
     "<= {bin_data[0], bin_data[1]};", "<= {bin_data[1], bin_data[0]};", "outbuf"),
    ("outbuf_gap_after_headers", "shell/outbuf.sv",
     "READ_PREFETCH: if (primed) read_state", "READ_PREFETCH: if (1'b1) read_state", "link"),
    ("outbuf_two_slots", "shell/outbuf.sv",
     "localparam int SLOTS      = 5;", "localparam int SLOTS      = 2;", "load"),
    ("framer_crc_init_zero", "shell/framer.sv",
     "      crc       <= 16'hFFFF;\n      frame_crc <= crc_next;",
     "      crc       <= 16'h0000;\n      frame_crc <= crc_next;", "link"),
    ("framer_extra_atdma_slot", "shell/framer.sv",
     "(window_slot < cfg_num_atdma)", "(window_slot <= cfg_num_atdma)", "link"),
    ("framer_atdma_delay_short", "shell/framer.sv",
     "- 32'(ATDMA_DELAY);", "- 32'(ATDMA_DELAY - 2);", "link"),
    ("framer_header_tick_late", "shell/framer.sv",
     "sf_start    <= sf_start + 32'd32;", "sf_start    <= sf_start + 32'd33;", "link"),
    ("framer_aligned_flag_unreset", "shell/framer.sv",
     "      sf_aligned       <= 1'b0;\n      sf_realign_count <= '0;",
     "      sf_realign_count <= '0;", "xcheck"),
    ("atdma_missing_not_zeroed", "shell/atdma_buffer.sv",
     "even_hit ? even_sample : 24'd0", "even_sample", "link"),
]


def main():
    out = Path(os.environ.get("OUT_DIR", ROOT / "build" / "framer" / "faults"))
    selected = set(sys.argv[1:])
    missed = 0
    for name, path, old, new, test in FAULTS:
        if selected and name not in selected:
            continue
        work = out / name
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", work / "rtl")
        target = work / "rtl" / path
        text = target.read_text()
        if text.count(old) != 1:
            print(f"MISSED {name}: the fault does not apply to {path}")
            missed += 1
            continue
        target.write_text(text.replace(old, new))
        env = dict(os.environ, RTL_DIR=str(work / "rtl"), OUT_DIR=str(work / "out"))
        result = subprocess.run([str(HERE / "run.sh"), test], env=env, capture_output=True,
                                text=True, timeout=600)
        (work / "run.log").write_text(result.stdout + result.stderr)
        if result.returncode == 0:
            print(f"MISSED {name}: {test} still passes")
            missed += 1
        else:
            reason = next((line for line in result.stdout.splitlines()
                           if line.startswith("ERROR")), "")
            print(f"caught {name} by {test}  {reason[:90]}")
    if missed:
        print(f"FAIL: {missed} planted fault(s) not caught")
        return 1
    print("PASS: every planted fault caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
