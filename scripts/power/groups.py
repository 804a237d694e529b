#!/usr/bin/env python3
# Usage: groups.py enables LEVEL (prints the gate groups of a level for netlist_monitor.py)
import collections
import re
import sys

Group = collections.namedtuple("Group", "level unit row name pattern enable kind condition")
Ungated = collections.namedtuple("Ungated", "level unit pattern reason")

# A group without an enable expression takes the OR of its registers' load conditions as Yosys found them. An
# expression is written out where Yosys leaves the enable in the data path or finds a wider one than the RTL loads
# with. Kind "rtl" marks the release 1.0 load condition, kind "plan" the plan's enable for registers that release
# 1.0 loads in every cycle.
GROUPS = []


def group(level, unit, row, name, registers, condition, enable="", kind="rtl"):
    pattern = "|".join(registers) if isinstance(registers, list) else registers
    GROUPS.append(Group(level, unit, row, name, pattern, enable, kind, condition))


# LANE: FITTER
for unit_name in ("first", "second"):
    group("lane", "lane_fitter", "dividers", f"div_{unit_name}", rf"u_fitter\.u_div_{unit_name}\..*",
          "``start``, ``check_q`` or ``active_q``")
group("lane", "lane_fitter", "solve coefficients c1 to c4", "solve_c", r"u_fitter\.c_q",
      "``capture_q`` or ``capture_second_q`` in pass 1")
group("lane", "lane_fitter", "solve right-hand sides r1 to r4", "solve_r", r"u_fitter\.r_q",
      "``capture_q`` or ``capture_second_q`` in pass 2")
group("lane", "lane_fitter", "Jacobi estimates a1, b1, a2, b2", "solve_jacobi", r"u_fitter\.jacobi_q",
      "pass-1 capture or ``jacobi_sum_valid_q``")
group("lane", "lane_fitter", "window and configuration copies", "handover",
      [r"u_fitter\.tshift_q", r"u_fitter\.has2_q", r"u_fitter\.separation_q", r"u_fitter\.start_q",
       r"u_fitter\.pre_q", r"u_fitter\.round1_q", r"u_fitter\.round2_q", r"u_fitter\.dt_scale_q",
       r"u_fitter\.limit_thr_q"],
      "``fit_take``")
group("lane", "lane_fitter", "residual limit", "limit",
      [r"u_fitter\.limit_q", r"u_fitter\.limit_carry_q", r"u_fitter\.limit_add_q", r"u_fitter\.limit_count_q"],
      "``fit_take``, a subtraction half or a shift step")

# LANE: WINDOW
group("lane", "lane_window", "energy sum", "energy", r"u_window\.energy",
      "``cap_we``, or a clear at ``activate`` or ``resync``")
group("lane", "lane_window", "peak trackers", "peaks",
      [r"u_window\.peak1", r"u_window\.peak2", r"u_window\.pos1", r"u_window\.pos2", r"u_window\.has_peak2"],
      "``tag_first``, or ``tag_member`` with a sample above its range's peak",
      "{u_window.tag_first} || ({u_window.tag_member} && (({u_window.tag_pos} < {u_window.open_split})"
      " ? ($signed({u_window.cap_wdata[12:0]}) > $signed({u_window.peak1}))"
      " : (!{u_window.has_peak2} || $signed({u_window.cap_wdata[12:0]}) > $signed({u_window.peak2}))))")
group("lane", "lane_window", "hand-over window fields", "window_fields",
      [r"u_window\.win_(buf|base|start|pre|energy|q1|q2|has2)"],
      "``present_end``, or ``fit_take`` with ``queued_valid``")
group("lane", "lane_window", "queued window fields", "queued_fields",
      [r"u_window\.queued_(buf|base|start|pre|energy|q1|q2|has2)"], "``queue_end``")

# LANE: BUFFER ENTRIES
# The unpacked entry arrays are flat vectors in the netlist, with entry 0 in the top bits.
for entry in range(8):
    low = 13 * (7 - entry)
    group("lane", "lane_deskew", "deskew buffer entries", f"deskew_entry{entry}",
          re.escape(f"u_deskew.buffer[{low + 12}:{low}]"), "``write`` to the entry, outside ``resync``",
          f"!{{u_deskew.resync}} && {{u_deskew.write}} && {{u_deskew.wr_ptr}} == 3'd{entry}")
for entry in range(4):
    low = 64 * (3 - entry)
    group("lane", "lane_event", "event queue entries", f"event_entry{entry}",
          re.escape(f"u_event.queue[{low + 63}:{low}]"), "``push`` to the entry",
          f"{{u_event.push}} && {{u_event.wr_ptr}} == 2'd{entry}")

# LANE: BASELINE AND REGISTERS
group("lane", "lane_baseline", "average", "average", r"u_baseline\.average",
      "``pop`` outside ``resync``, of the first sample or unfrozen")
for name in ("trig_thr", "pretrig", "resid_thr", "sep_min", "dt_scale"):
    group("lane", "lane_regs", "configuration registers", f"reg_{name}", rf"u_regs\.{name}", "write to its address")
group("lane", "lane_regs", "configuration registers", "reg_ctrl",
      [r"u_regs\.trig_en", r"u_regs\.adc_reset", r"u_regs\.bl_shift"], "write to its address")
group("lane", "lane_regs", "configuration registers", "reg_tshift", r"u_regs\.tshift", "write to its address")

# CHIP: HISTOGRAM BANKS
# Release 1.0 loads these fields in every cycle, so their enables are the plan's: work in that stage.
for bank in range(4):
    prefix = f"u_hist{bank}"
    group("chip", "hist_bank", "stage 1 address", f"hist{bank}_s1", rf"{prefix}\.s1_addr", "``read``",
          f"{{{prefix}.read}}", "plan")
    group("chip", "hist_bank", "stage 2 address", f"hist{bank}_s2", rf"{prefix}\.s2_addr", "``s1_valid``",
          f"{{{prefix}.s1_valid}}", "plan")
    group("chip", "hist_bank", "write-stage address", f"hist{bank}_last", rf"{prefix}\.last_addr",
          "``s2_valid``", f"{{{prefix}.s2_valid}}", "plan")
    group("chip", "hist_bank", "dump read-back fields", f"hist{bank}_dump",
          [rf"{prefix}\.dump_raddr", rf"{prefix}\.dump_rdata"], "``s2_valid`` and ``s2_dump``",
          f"{{{prefix}.s2_valid}} && {{{prefix}.s2_dump}}", "plan")

# CHIP: EVENT PATH AND READOUT
for lane in range(4):
    for entry in range(4):
        low = 64 * entry
        skid = f"u_evt_merge.g_skid[{lane}].u_skid"
        group("chip", "evt_skid", "skid buffer entries", f"skid{lane}_entry{entry}",
              re.escape(f"{skid}.entry[{low + 63}:{low}]"), "``push`` to the entry",
              f"{{{skid}.push}} && {{{skid}.write_ptr}} == 2'd{entry}")
for lane in range(4):
    low = 64 * lane
    group("chip", "evt_merge", "lane input records", f"merge_in{lane}",
          re.escape(f"u_evt_merge.in_data[{low + 63}:{low}]"), "``lane_evt_valid`` of the lane")
group("chip", "evt_merge", "stage 1 record", "merge_s1", [r"u_evt_merge\.s1_data", r"u_evt_merge\.s1_lane"],
      "``advance1`` and ``take``")
group("chip", "evt_merge", "stage 2 record", "merge_s2",
      [r"u_evt_merge\.s2_(data|lane|status|older|tof_latest|tof_prev|t0_valid|prev_valid|t0_seq|prev_seq)"],
      "``advance2`` with ``s1_valid``", "{u_evt_merge.advance2} && {u_evt_merge.s1_valid}", "plan")
group("chip", "evt_merge", "readout record", "merge_rec",
      [r"u_evt_merge\.rec_data", r"u_evt_merge\.rec_lane", r"u_evt_merge\.rec_status"],
      "``advance3`` and ``to_readout``")
group("chip", "evt_merge", "histogram address", "merge_hist", r"u_evt_merge\.hist_addr",
      "``advance3``, ``to_histogram`` and ``in_range``")
group("chip", "ro_format", "record body", "ro_body", r"u_ro_format\.body",
      "``ro_enable`` with a body word or a record start")
for bank in range(4):
    bins = "|".join(re.escape(f"u_ro_format.u_dump.chunk[{32 * b + 31}:{32 * b}]") for b in range(bank, 16, 4))
    group("chip", "hist_dump", "chunk buffer", f"chunk_bank{bank}", bins, "``return_valid`` of the bank",
          f"{{u_ro_format.u_dump.return_valid[{bank}]}}")

# CHIP: COMMAND DECODER
group("chip", "cmd_decode", "packet payload", "cmd_payload", r"u_cmd_decode\.payload",
      "``nibble_valid`` in ``BODY``")
group("chip", "cmd_decode", "packet header", "cmd_header",
      [r"u_cmd_decode\.packet_type", r"u_cmd_decode\.packet_length", r"u_cmd_decode\.position",
       r"u_cmd_decode\.check_sum"],
      "``nibble_valid`` in ``IDLE`` with ``nibble_stb``, or in ``BODY``")
group("chip", "cmd_decode", "T0 candidate", "cmd_t0_candidate", r"u_cmd_decode\.t0_candidate",
      "check nibble in ``BODY``")
group("chip", "cmd_decode", "lane write fields", "cmd_lane_write",
      [r"u_cmd_decode\.cfg_addr", r"u_cmd_decode\.cfg_data"],
      "``commit`` of a register or template packet, or a lane status request")
group("chip", "cmd_decode", "top registers", "cmd_top_registers",
      [r"u_cmd_decode\.hist_shift", r"u_cmd_decode\.lane_mask", r"u_cmd_decode\.evt_ctrl"],
      "``commit`` of a top register write")
group("chip", "cmd_decode", "T0 markers", "cmd_t0",
      [r"u_cmd_decode\.t0_(valid|index|seq|prev_valid|prev_index|prev_seq)"],
      "``commit`` of a T0 packet, or ``resync``")

# NOT GATED
UNGATED = [
    Ungated("lane", "lane_fitter", r"u_fitter\.acc_(low|high|part|carry)_q",
            "worst setup path below 0.2 ns of slack in release 1.0 (accumulators)"),
    Ungated("lane", "lane_fitter", r"u_fitter\.(operand_x_q|operand_y_q|g_mac\[\d\]\.u_mult\..*)",
            "worst setup path below 0.2 ns of slack in release 1.0 (multiply-accumulate registers)"),
    Ungated("lane", "lane_fitter", r"u_fitter\.raw_[ab]_q", "SRAM read-data flops at the macro pins"),
    Ungated("lane", "lane_window", r"u_window\.raw", "SRAM read-data flops at the macro pins"),
    Ungated("lane", "lane_baseline", r"u_baseline\.(step_q|sample_q|corrected)",
            "precompute in every cycle before the release"),
    Ungated("lane", "lane_deskew", r"u_deskew\.release_q", "release path"),
    Ungated("chip", "hist_bank", r"u_hist\d\.(s1_valid|s2_valid|last_valid|dump_rvalid)", "stage valid bits"),
    Ungated("chip", "hist_bank", r"u_hist\d\.s2_hit_(last|older)", "hit flags"),
    Ungated("chip", "hist_bank", r"u_hist\d\.(last_data|older_data)", "forwarding pair"),
    Ungated("chip", "hist_bank", r"u_hist\d\.s2_rdata", "SRAM read-data flops at the macro pins"),
    Ungated("chip", "dsk_control", r"u_dsk_control\.(credit|mid_height_rel|mid_height_resync|lane_rel|lane_resync|"
            r"rel_tally|resync)", "release path and credit counters"),
    Ungated("chip", "cmd_rx", r"u_cmd_rx\..*", "cmd_rx registers"),
    Ungated("chip", "ro_format", r"u_ro_format\.(ro_d|ro_valid)", "readout output registers beside the east pads"),
    Ungated("chip", "clk_rst", r"u_clk_rst\..*", "clk_ro divider and reset synchronizers"),
]
SYNCHRONIZERS = r"(.*\.u_sync\..*|.*_sync(\[\d+\])?|(.*\.)?u_rst_\w+\..*)"


def level_groups(level):
    return [g for g in GROUPS if g.level == level]


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] != "enables" or sys.argv[2] not in ("lane", "chip"):
        sys.exit("usage: groups.py enables lane|chip")
    for item in level_groups(sys.argv[2]):
        print(f"{item.name}\t{item.pattern}\t{item.enable}\t{item.kind}")
