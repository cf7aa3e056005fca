# Interlock runs

INTERLOCK_BUILD ?= build/bench/interlock
INTERLOCK_THREADS ?= 2
INTERLOCK_CASES = interlock_narrow_a interlock_narrow_b interlock_held

# Hold the output long enough for the held lanes to fill their byte FIFOs, and let the watchdog outlast each stall
INTERLOCK_PLUSARGS = +ready=stall +stall=50000 +burst=300 +watchdog=200000 +seed=1

interlock_bench = python3 tb/run_bench.py --design $(1) --build $(INTERLOCK_BUILD)/$(2) --threads $(INTERLOCK_THREADS) \
  --models $(BENCH_MODELS) $(foreach name,$(INTERLOCK_CASES),--add-run '+case=$(name) $(INTERLOCK_PLUSARGS)' \
  --only +case=$(name))

.PHONY: bench-interlock bench-interlock-levels

bench: bench-interlock

# Run the interlock cases on the released RTL
bench-interlock:
	$(call interlock_bench,design.json,released)

# Run them on every patched copy of the RTL
bench-interlock-levels: power-recovery-rtl metal-eco-rtl smvd-rtl
	$(call interlock_bench,design_cabac_lp.json,cabac_lp)
	$(call interlock_bench,design_cabac_1ghz_metal_eco.json,cabac_1ghz_metal_eco)
	$(call interlock_bench,design_cabac_lp_smvd.json,cabac_lp_smvd)
