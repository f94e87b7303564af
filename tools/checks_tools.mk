# Simulator runs of the project's own checks

XCHECK_RUN = POPPY="$(POPPY)" THREADS=$(THREADS) tools/run_xcheck.sh
SCAN_SHIFT_RUN = POPPY="$(POPPY)" STA="$(STA)" THREADS=$(THREADS) tools/run_scan_shift.sh
POWER_ACTIVITY_RUN = POPPY="$(POPPY)" THREADS=$(THREADS) tools/run_power_activity.sh
