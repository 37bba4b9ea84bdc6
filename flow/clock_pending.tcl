# Open clock tree targets
#
# Each row names a target of flow/clock_targets.tcl that the layout of record
# misses, as flow/clock_report.tcl names it (figure, corner, what), with the
# best figure and its cause. The report prints OPEN for a miss on a row, and
# fails on a miss without a row and on a row whose target is met or not
# judged. Figures are run 10's (runs/10-eco-clock-slew.rst); the trials are in
# runs/reports/10-clock-trials.txt and runs/reports/08-clock-trials.txt.
set clock_pending {
  {insertion_ps slow clk latest arrival}
    "407.4 ps (run 10). Below each clock gate the tree needs three to five buffer levels for 400 to 6,400 sinks in leaves of 24, where the derivation counted one, and the port reaches the root buffer after 106 ps, where it counted 36. Run 08's eleven tree trials and its own balancing, and run 10's trials with SLVT ICGx4 gates and the Givens gate cloned by place, left the latest branch near 400 ps."
  {insertion_ps fast clk latest arrival}
    "265.5 ps (run 10), for the same cause as at SS."
  {skew_ps fast clk skew}
    "58.8 ps (run 10; 68.8 ps at SS meets 85). The branches are balanced at SS only (flow/clock_balance.tcl), and the skew at FF is 0.85 of that at SS where the target assumes the cell-delay ratio of 0.58. Not traced further."
  {group_skew_ps slow clk skew in u_capture}
    "59.1 ps (run 10). Not traced on this layout; in run 07 the spread lay between the sample registers on the ungated tree and the write-data registers on the unit's gated tree."
  {group_skew_ps fast clk skew in u_capture}
    "36.9 ps (run 10), as at SS."
  {group_skew_ps slow clk skew in u_correlator}
    "50.4 ps (run 10), 0.4 ps over. Not traced beyond the ECO stage's clock buffers on the stream SRAMs' leaves."
  {group_skew_ps fast clk skew in u_correlator}
    "46.4 ps (run 10), as at SS."
  {group_skew_ps slow clk skew in u_givens}
    "51.2 ps (run 10), 1.2 ps over. Not traced beyond the ECO stage's clock buffers on the Givens SRAMs' leaf."
  {group_skew_ps fast clk skew in u_givens}
    "36.4 ps (run 10), as at SS."
  {group_skew_ps fast clk skew in u_bin_transform}
    "45.4 ps (run 10; 50 ps target at SS met). Not traced."
  {pin_slew_ps slow slew at register clock pins}
    "57.3 ps (run 10). The tree's leaves hold up to 24 pins within 40 um, and the ECO stage buffers a group of register pins only over 50 ps at TT (sign-off's 60 ps less margin), not over the specification's 30 ps. Run 17's trial of the ECO stage at the specification's targets by corner (flow/trials/clock_slew_by_corner.tcl, not in the flow) read 33.9 / 26.4 / 25.8 ps at SS / TT / FF with timing met, but widened the skew in u_bin_transform at SS to 70.1 ps and in u_regs at FF to 32.9 ps."
  {pin_slew_ps typical slew at register clock pins}
    "49.6 ps (run 10), as at SS; sign-off's own limit of 60 ps at TT is met."
  {pin_slew_ps fast slew at register clock pins}
    "47.9 ps (run 10), as at SS."
}
