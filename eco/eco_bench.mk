# ==============================================================================
# eco_bench.mk : respin bench runs on patched copies of the RTL
# ==============================================================================

RESPIN_CONFIG := signoff/vru_respin_rtl.toml

.PHONY: bench-respin bench-respin-a bench-respin-b bench-respin-bc bench-respin-abc
.PHONY: bench-respin-a-bad bench-respin-b-bad bench-respin-c-bad bench-respin-trace
.PHONY: respin-mutants-a respin-mutants-b respin-mutants-bc respin-mutants-abc

# ------------------------------------------------------------------------------
# Runs of each change alone and of the revisions bc and abc (the respin)
# ------------------------------------------------------------------------------
bench-respin: bench-respin-a bench-respin-b bench-respin-bc bench-respin-abc

bench-respin-a:
	bash scripts/bench_respin.sh a

bench-respin-b:
	bash scripts/bench_respin.sh b

bench-respin-bc:
	bash scripts/bench_respin.sh bc

bench-respin-abc:
	bash scripts/bench_respin.sh abc

# Each change's runs on the base RTL, where they must fail
bench-respin-a-bad:
	bash scripts/bench_respin.sh a base

bench-respin-b-bad:
	bash scripts/bench_respin.sh b base

# The respin's runs on the RTL with (a) and (b) but without (c)
bench-respin-c-bad:
	bash scripts/bench_respin.sh abc ab

# Transcripts of the respin against the reference model
bench-respin-trace: bench-respin-abc
	bash scripts/bench_trace.sh abc

# ------------------------------------------------------------------------------
# Function sign-off of a patched copy
# ------------------------------------------------------------------------------
respin-mutants-a: bench-respin-a
	signoff run $(RESPIN_CONFIG) -D revision=a -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/respin_a_mut

respin-mutants-b: bench-respin-b
	signoff run $(RESPIN_CONFIG) -D revision=b -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/respin_b_mut

respin-mutants-bc: bench-respin-bc
	signoff run $(RESPIN_CONFIG) -D revision=bc -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/respin_bc_mut

respin-mutants-abc: bench-respin-abc
	signoff run $(RESPIN_CONFIG) -D revision=abc -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/respin_abc_mut
