# ==============================================================================
# eco_bench.mk : respin bench runs on patched copies of the RTL
# ==============================================================================

RESPIN_CONFIG := signoff/vru_respin_rtl.toml

.PHONY: bench-respin bench-respin-a bench-respin-b bench-respin-ab
.PHONY: bench-respin-a-bad bench-respin-b-bad bench-respin-trace
.PHONY: respin-mutants-a respin-mutants-b respin-mutants-ab

# ------------------------------------------------------------------------------
# Runs of each revision: a, b, and ab (the respin)
# ------------------------------------------------------------------------------
bench-respin: bench-respin-a bench-respin-b bench-respin-ab

bench-respin-a:
	bash scripts/bench_respin.sh a

bench-respin-b:
	bash scripts/bench_respin.sh b

bench-respin-ab:
	bash scripts/bench_respin.sh ab

# Each change's runs on the base RTL, where they must fail
bench-respin-a-bad:
	bash scripts/bench_respin.sh a base

bench-respin-b-bad:
	bash scripts/bench_respin.sh b base

# Transcripts of the respin against the reference model
bench-respin-trace: bench-respin-ab
	bash scripts/bench_trace.sh ab

# ------------------------------------------------------------------------------
# Function sign-off of a patched copy
# ------------------------------------------------------------------------------
respin-mutants-a: bench-respin-a
	signoff run $(RESPIN_CONFIG) -D revision=a -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/respin_a_mut

respin-mutants-b: bench-respin-b
	signoff run $(RESPIN_CONFIG) -D revision=b -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/respin_b_mut

respin-mutants-ab: bench-respin-ab
	signoff run $(RESPIN_CONFIG) -D revision=ab -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/respin_ab_mut
