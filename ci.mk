# ============================================================================
# ci.mk  Continuous integration and sign-off targets
# ============================================================================

SIGNOFF_CI_OUT := build/signoff/ci

.PHONY: ci ci-function ci-units ci-long-swath ci-model ci-equiv

ci: ci-function ci-units ci-long-swath ci-model ci-flow ci-equiv

# Sign-off checks of function, with coverage from the RTL freeze on
ci-function:
	signoff run signoff/d2d.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_CI_OUT)

ci-units:
	bash tests/run_units.sh

# The 16,384-row swath and its control, outside sign-off's bench
ci-long-swath:
	bash tb/run_bench.sh long_swath long_swath_control

ci-model:
	python3 -m pytest -q tests/model

# Equivalence of the final netlist of the integration flow with the RTL
ci-equiv: ci-flow
	$(MAKE) equiv

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run on the final layout, then the project's own checks
# on the same database. Run it from a clean checkout; it takes hours.
SIGNOFF_OUT   := build/signoff/d2d
SIGNOFF_FLAGS ?=

# The layout extractor of the lvs check stops with signal 11 when HOME is
# unset, so a run without one gets an empty folder of its own.
SIGNOFF_HOME  := $(if $(HOME),$(HOME),$(abspath build/home))

.PHONY: signoff

signoff: final views
	mkdir -p $(SIGNOFF_HOME)
	HOME=$(SIGNOFF_HOME) signoff run signoff/d2d.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) checks CHECK_DB=$(BUILD)/final.odb
