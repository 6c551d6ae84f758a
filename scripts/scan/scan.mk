# ---------------------------------------------------------------------------
# scan.mk : scan shift and capture simulation targets
# ---------------------------------------------------------------------------

SCAN_SCRIPTS   := scripts/scan
SCAN_PYTHON    := $(or $(PYTHON),python3)
SCAN_LEVEL     ?= det_engine
SCAN_DB        ?=
SCAN_ENGINE_DB ?=

SCAN_RUN = $(SCAN_PYTHON) $(SCAN_SCRIPTS)/run_scan_sim.py $(if $(SCAN_DB),--db $(SCAN_DB)) \
           $(if $(SCAN_ENGINE_DB),--engine-db $(SCAN_ENGINE_DB))

.PHONY: scan-sim scan-sim-broken scan-sim-top scan-sim-top-broken

# Checks
# SCAN_DB picks the database, by default the level's latest stage. The top
# takes its engines' netlist from SCAN_ENGINE_DB or the engine's latest stage.
scan-sim:
	$(SCAN_RUN) --level $(SCAN_LEVEL)

scan-sim-top:
	$(SCAN_RUN) --level ceanothus_det

# Broken netlist
# These must fail. A flop in the middle of one chain takes its predecessor's
# scan input, so the chain is one flop short.
scan-sim-broken:
	$(SCAN_RUN) --level $(SCAN_LEVEL) --broken

scan-sim-top-broken:
	$(SCAN_RUN) --level ceanothus_det --broken

# ============================================================================
#  Capture simulation
# ============================================================================
# CAPTURE_DB picks the database, by default the level's latest stage, and the
# top takes its engines from CAPTURE_ENGINE_DB or the engine's latest stage.
CAPTURE_DB        ?=
CAPTURE_ENGINE_DB ?=
CAPTURE_BROKEN    ?=

CAPTURE_RUN = $(SCAN_PYTHON) $(SCAN_SCRIPTS)/run_capture_sim.py $(if $(CAPTURE_DB),--db $(CAPTURE_DB)) \
              $(if $(CAPTURE_ENGINE_DB),--engine-db $(CAPTURE_ENGINE_DB))

.PHONY: capture-sim capture-sim-top capture-sim-broken capture-sim-top-broken

capture-sim:
	$(CAPTURE_RUN) --level det_engine

capture-sim-top:
	$(CAPTURE_RUN) --level ceanothus_det

# Broken copies
# These must fail. By default the engine has one flop's D input tied to X,
# and the top's bypass check expects the next input buffer's write data.
# CAPTURE_BROKEN=chain or model picks another fault.
capture-sim-broken:
	$(CAPTURE_RUN) --level det_engine --broken $(CAPTURE_BROKEN)

capture-sim-top-broken:
	$(CAPTURE_RUN) --level ceanothus_det --broken $(CAPTURE_BROKEN)
