# Open clock tree targets
#
# Each row names a target of flow/clock_targets.tcl that the layout of record
# misses, as flow/clock_report.tcl names it (figure, corner, what), with the
# best figure and its cause. The report prints OPEN for a miss on a row, and
# fails on a miss without a row and on a row whose target is met or not
# judged. Each row gives run 19's figure (runs/19-eco-fanout-split.rst) and,
# where it differs, run 10's (runs/10-eco-clock-slew.rst); the trials are in
# runs/reports/10-clock-trials.txt and runs/reports/08-clock-trials.txt.
set clock_pending {
  {insertion_ps slow clk latest arrival}
    "422.4 ps (run 19; run 10: 407.4 ps). Below each clock gate the tree needs three to five buffer levels for 400 to 6,400 sinks in leaves of 24, where the derivation counted one, and the port reaches the root buffer after 106 ps, where it counted 36. Run 08's eleven tree trials and its own balancing, and run 10's trials with SLVT ICGx4 gates and the Givens gate cloned by place, left the latest branch near 400 ps."
  {insertion_ps fast clk latest arrival}
    "266.2 ps (run 19; run 10: 265.5 ps), for the same cause as at SS."
  {skew_ps fast clk skew}
    "56.7 ps (run 19; 74.7 ps at SS meets 85; run 10: 58.8 ps). The branches are balanced at SS only (flow/clock_balance.tcl), and the skew at FF is 0.85 of that at SS where the target assumes the cell-delay ratio of 0.58. Not traced further."
  {group_skew_ps slow clk skew in u_capture}
    "64.1 ps (run 19; run 10: 59.1 ps). Not traced on this layout; in run 07 the spread lay between the sample registers on the ungated tree and the write-data registers on the unit's gated tree."
  {group_skew_ps fast clk skew in u_capture}
    "45.6 ps (run 19; run 10: 36.9 ps), as at SS."
  {group_skew_ps slow clk skew in u_correlator}
    "52.0 ps (run 19; run 10: 50.4 ps). Not traced beyond the ECO stage's clock buffers on the stream SRAMs' leaves."
  {group_skew_ps fast clk skew in u_correlator}
    "41.3 ps (run 19; run 10: 46.4 ps), as at SS."
  {group_skew_ps slow clk skew in u_givens}
    "50.4 ps (run 19; run 10: 51.2 ps). Not traced beyond the ECO stage's clock buffers on the Givens SRAMs' leaf."
  {group_skew_ps fast clk skew in u_givens}
    "34.8 ps (run 19; run 10: 36.4 ps), as at SS."
  {group_skew_ps fast clk skew in u_bin_transform}
    "45.8 ps (run 19; run 10: 45.4 ps), for the same cause as at SS."
  {group_skew_ps slow clk skew in u_bin_transform}
    "63.1 ps (run 19; run 10: 48.8 ps, met). The latest pins (419.2 ps) are the eight registers behind the ECO stage's clock buffer eco_clkbuf_3 (BUFx8_ASAP7_75t_L), which the clock-pin slew fix put behind leaf clkbuf_leaf_24 for a sink at 55 ps at TT, against 356.0 ps at the leaf clkbuf_leaf_15. Buffering those pins with SLVT cells or upsizing the leaf driver has not been tried."
  {group_skew_ps fast clk skew in u_angle_out}
    "30.02 ps (run 19; run 10 met), 0.02 ps over. The spread lies between the angle buffer SRAM's clock pins, each behind a BUFx12f of the ECO stage, and the unit's registers. Not traced further."
  {group_skew_ps slow clk skew in u_frame_ctl}
    "56.3 ps (run 19; run 10: 35.2 ps, met). The unit's 55 registers lie across the die on four second-level nets of its gated tree. The latest (elapsed[15] to elapsed[17], 413.6 ps) sit behind the tree's long-wire buffer wire10030 (BUFx16f) and then the ECO stage's clock buffer eco_clkbuf_20 (BUFx8_ASAP7_75t_L), which the clock-pin slew fix added for 82 ps at TT; frame_parity_err on wire10030's own net reads 357.4 ps. In run 18 a further ECO clock buffer in front of wire10030 made it 73.2 ps; the fix now leaves tree buffers alone."
  {group_skew_ps fast clk skew in u_frame_ctl}
    "41.6 ps (run 19; run 10 met), as at SS."
  {pin_slew_ps slow slew at register clock pins}
    "43.1 ps (run 19; run 10: 57.3 ps). The tree's leaves hold up to 24 pins within 40 um, and the ECO stage buffers a group of register pins only over 50 ps at TT (sign-off's 60 ps less margin), not over the specification's 30 ps. Run 17's trial of the ECO stage at the specification's targets by corner (flow/trials/clock_slew_by_corner.tcl, not in the flow) read 33.9 / 26.4 / 25.8 ps at SS / TT / FF with timing met, but widened the skew in u_bin_transform at SS to 70.1 ps and in u_regs at FF to 32.9 ps."
  {pin_slew_ps typical slew at register clock pins}
    "37.7 ps (run 19; run 10: 49.6 ps), as at SS; sign-off's own limit of 60 ps at TT is met."
  {pin_slew_ps fast slew at register clock pins}
    "36.5 ps (run 19; run 10: 47.9 ps), as at SS."
}
