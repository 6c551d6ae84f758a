# ---------------------------------------------------------------------------
# reset.mk : reset simulation and divider phase report targets
# ---------------------------------------------------------------------------

RESET_SCRIPTS := scripts/reset
RESET_PYTHON  := $(or $(PYTHON),python3)
RESET_RTL     ?= rtl
RESET_RUN     := env RESET_RTL=$(RESET_RTL) $(RESET_PYTHON)

.PHONY: reset-sim reset-sim-broken phase-report phase-report-broken

# Checks
reset-sim:
	$(RESET_RUN) $(RESET_SCRIPTS)/run_reset_sim.py

phase-report:
	$(RESET_RUN) $(RESET_SCRIPTS)/run_phase_report.py

# Broken stimulus
# These two must fail. They show that each check can fail: a rst_n pulse that
# no clk_ch edge samples, and one engine taking divider_hold a cycle late.
reset-sim-broken:
	$(RESET_RUN) $(RESET_SCRIPTS)/run_reset_sim.py --short-reset

phase-report-broken:
	$(RESET_RUN) $(RESET_SCRIPTS)/run_phase_report.py --late-hold
