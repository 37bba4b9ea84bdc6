# A bad list of open clock targets for make clock-report-pending-bad: the
# global skew at SS meets its target on run 10's layout (68.8 ps against
# 85 ps), so this row is stale and the clock report must fail on it.
set clock_pending {
  {skew_ps slow clk skew}
    "a stale row: this target is met"
}
