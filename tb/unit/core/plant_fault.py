#!/usr/bin/env python3
import argparse
import pathlib
import sys

FAULTS = {
    # context pipeline without any bypass: back-to-back requests on one context are both admitted
    "no_bypass": ("rtl/core/alloc_copy.sv", [
        ("if (v.wb.valid && dec_m.same) begin", "if (1'b0) begin"),
        ("end else if (dec_m.hit1) begin", "end else if (1'b0) begin"),
        ("end else if (dec_m.hit2) begin", "end else if (1'b0) begin"),
        ("end else if (dec_m.hit3) begin", "end else if (1'b0) begin"),
    ]),
    # bypass one write short: a read that collides with a write returns the old word
    "short_history": ("rtl/core/alloc_copy.sv", [
        ("end else if (dec_m.hit3) begin", "end else if (1'b0) begin"),
    ]),
    # scrub write-back not cancelled by a context table write (copy of the common RAM, build only)
    "scrub_guard": ("rtl/common/ecc_ram.sv", [
        ("assign wb_cancel = (we_a", "assign wb_cancel = 1'b0 && ((we_a"),
        ("last2_waddr == scrub_addr_late) || history_bad;", "last2_waddr == scrub_addr_late) || history_bad);"),
        ("end else if (wb_pending && (wb_go || (we_a && addr_a == wb_addr))) begin",
         "end else if (wb_pending && wb_go) begin"),
    ]),
    # reserved packets left out of the received count, so the lost count of a link control packet is too high
    "reserved_uncounted": ("rtl/core/alloc_copy.sv", [
        ("o.ev_request = 1'b1;", "o.ev_request = hdr_kind != 2'd3;"),
    ]),
    # refused or duplicate table writes answered as searches
    "refused_write_flag": ("rtl/core/alloc_copy.sv", [
        ("o.imm.is_write    = head.is_write;", "o.imm.is_write    = 1'b0;"),
    ]),
    # flushed table writes answered as searches
    "flush_write_flag": ("rtl/core/alloc_copy.sv", [
        ("o.imm.is_write    = v.fl_is_write;", "o.imm.is_write    = 1'b0;"),
    ]),
    # retire and release words read from their first copy only, so one damaged copy loses the word
    "first_copy_only": ("rtl/core/req_core.sv", [
        ("assign ret_value   = (ret_unc[0] || (ret_corr[0] && !ret_corr[1] && !ret_unc[1])) ? ret_data[1] : ret_data[0];",
         "assign ret_value   = ret_data[0];"),
        ("assign ret_lost    = &ret_unc;", "assign ret_lost    = ret_unc[0];"),
        ("assign rel_value   = (rel_unc[0] || (rel_corr[0] && !rel_corr[1] && !rel_unc[1])) ? rel_data[1] : rel_data[0];",
         "assign rel_value   = rel_data[0];"),
        ("assign rel_lost    = &rel_unc;", "assign rel_lost    = rel_unc[0];"),
    ]),
    # sweep releases what it finds busy or allocated without waiting for its age mark
    "no_age_mark": ("rtl/core/alloc_copy.sv", [
        ("end else if (word.busy && word.age) begin", "end else if (word.busy) begin"),
        ("n.sw_visit = ss_rdata.age ? SV_RELEASE : SV_MARK;", "n.sw_visit = SV_RELEASE;"),
    ]),
    # no admission wait: a refused request gets BUSY at once
    "no_admission_wait": ("rtl/core/alloc_copy.sv", [
        ("may_wait       = v.wait_left != '0 && !head.no_wait && !link_flush_q && !head_prio;", "may_wait       = 1'b0;"),
    ]),
    # a link loss does not end the admission wait
    "wait_past_link_loss": ("rtl/core/alloc_copy.sv", [
        ("may_wait       = v.wait_left != '0 && !head.no_wait && !link_flush_q && !head_prio;",
         "may_wait       = v.wait_left != '0 && !head.no_wait && !head_prio;"),
        ("if (link_flush_q)                         n.wait_left = '0;", "if (1'b0)                                 n.wait_left = '0;"),
    ]),
    # sweep never steps, so nothing stranded is ever released
    "no_sweep": ("rtl/core/alloc_copy.sv", [
        ("sw_start    = !v.init && sw_interval != 8'd0", "sw_start    = 1'b0 && !v.init && sw_interval != 8'd0"),
    ]),
    # admission room with a request in RD taken as if RD were empty, so a header can overfill the queue
    "room_ahead": ("rtl/core/alloc_copy.sv", [
        (": (4'(v.adm_count) + 4'(reqs_in_pipe)) < 4'(ADM_DEPTH - 1);",
         ": (4'(v.adm_count) + 4'(reqs_in_pipe)) < 4'(ADM_DEPTH);"),
    ]),
    # ready slot flag that misses the claim of the last ready slot, so a header can take a slot that is gone
    "slot_ahead": ("rtl/core/alloc_copy.sv", [
        ("n.slot_ready = claim ? (v.ready_count + 2'(fill_valid) != 2'd1) || n.pool_empty",
         "n.slot_ready = claim ? (v.ready_count != 2'd0) || n.pool_empty"),
    ]),
    # a request cut by a link flush keeps the status of its checks, which may have read a cleared profile stage
    "cut_checked": ("rtl/core/alloc_copy.sv", [
        ("if (head.cut) head_status = ST_FLUSH;\n    else if (head.disp == DISP_ADMIT) head_status = head.error ? ST_BAD : ST_BUSY;",
         "if (head.disp == DISP_ADMIT) head_status = head.cut ? ST_FLUSH : head.error ? ST_BAD : ST_BUSY;"),
    ]),
    # transmit sequence run on PLL lock alone, so a stopped transmit clock comes back in an unknown divider phase
    "no_tx_restart": ("rtl/link/link_mgr_copy.sv", [
        ("else if (tx_start == '0)                     tx_start_next = START_BITS'(tx_alive);",
         "else if (tx_start == '0)                     tx_start_next = START_BITS'(1'b1);"),
        ("else if (!tx_alive)                          tx_start_next = '0;",
         "else if (1'b0)                               tx_start_next = '0;"),
    ]),
    # configuration check error kept off ALARM
    "no_sed_alarm": ("rtl/top/kaimai_top.sv", [
        ("assign alarm_event = {sed_core[2], !(&tx_lock_core), mismatch_changed, uncorr_changed};",
         "assign alarm_event = {1'b0, !(&tx_lock_core), mismatch_changed, uncorr_changed};"),
    ]),
    # alarm on any change of a count, so the counts clearing after a short device reset set ALARM
    "alarm_on_change": ("rtl/top/kaimai_top.sv", [
        ("uncorr_moved[k] <= uncorr_now[k] != uncorr_last[k] && uncorr_now[k] != '0;",
         "uncorr_moved[k] <= uncorr_now[k] != uncorr_last[k];"),
        ("mismatch_moved[u][c] <= voter_mismatch[u][c] != mismatch_last[u][c] && voter_mismatch[u][c] != '0;",
         "mismatch_moved[u][c] <= voter_mismatch[u][c] != mismatch_last[u][c];"),
        ("credit_moved[l][c] <= credit_mismatch[l][c] != credit_last[l][c] && credit_mismatch[l][c] != '0;",
         "credit_moved[l][c] <= credit_mismatch[l][c] != credit_last[l][c];"),
    ]),
    # gearbox takes the wrong bits when 32 bits are held
    "gearbox": ("rtl/core/req_parser.sv", [
        ("3'd2:    begin ks_wdata <= {buffer[63:32], rx_data[63:16]};",
         "3'd2:    begin ks_wdata <= {buffer[62:31], rx_data[63:16]};"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("outdir")
    args = parser.parse_args()

    source, edits = FAULTS[args.fault]
    text = pathlib.Path(source).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"plant_fault: '{old}' not found exactly once in {source}")
        text = text.replace(old, new)
    out = pathlib.Path(args.outdir) / pathlib.Path(source).name
    out.parent.mkdir(parents=True, exist_ok=True)
    # an unchanged copy keeps its time stamp, so a build that depends on it is not made again
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(out)


if __name__ == "__main__":
    main()
