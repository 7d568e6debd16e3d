# ==============================================================================
# eco_bench.mk : respin bench runs on a patched copy of the RTL
# ==============================================================================

RESPIN_CONFIG := signoff/$(LEVEL)_respin_rtl.toml

# The bench script takes the level's design file and build folder
RESPIN_BENCH := DESIGN_JSON=$(DESIGN_JSON) BUILD=$(BUILD) bash scripts/bench_respin.sh

.PHONY: bench-respin bench-respin-a bench-respin-a-bad bench-respin-trace bench-release respin-mutants-a

# ------------------------------------------------------------------------------
# Runs of respin (a) on the base
# ------------------------------------------------------------------------------
bench-respin: bench-respin-a

bench-respin-a:
	$(RESPIN_BENCH) a

# The runs of (a) on the base RTL, where they must fail
bench-respin-a-bad:
	$(RESPIN_BENCH) a base

# Transcripts of revision a against the reference model
bench-respin-trace: bench-respin-a
	DESIGN_JSON=$(DESIGN_JSON) BUILD=$(BUILD) bash scripts/bench_trace.sh a

# The runs of the design-review cases on the release 1.1 RTL, where they
# must fail, and on this RTL, where they must pass
bench-release:
	bash scripts/bench_release.sh

# ------------------------------------------------------------------------------
# Function sign-off of the patched copy
# ------------------------------------------------------------------------------
respin-mutants-a: bench-respin-a
	signoff run $(RESPIN_CONFIG) -D revision=a -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/$(LEVEL)_respin_a_mut
