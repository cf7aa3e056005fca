# Unit benches of the shared units
#
# make -f tests/unit/shared/unit.mk        every bench, from the repository root

VERILATOR ?= verilator
UNIT_BUILD ?= build/shared
UNIT_FLAGS = --binary --timing -Wno-fatal -j 2

MODELS = $(wildcard rtl/models/*.sv)
LINK_RTL = rtl/cabac_link_input.sv rtl/cabac_link_channel.sv rtl/cabac_cu_queue.sv rtl/cabac_bin_queue.sv \
           rtl/cabac_clock_gate.sv rtl/cabac_regfile_128x64.sv
FIFO_RTL = rtl/cabac_byte_fifo.sv rtl/cabac_sync.sv rtl/cabac_clock_gate.sv rtl/cabac_regfile_64x64.sv
PATH_RTL = $(LINK_RTL) $(FIFO_RTL) rtl/cabac_reset_control.sv rtl/cabac_reset_sync.sv rtl/cabac_output_arbiter.sv
ABOVE_RTL = rtl/cabac_above_store.sv rtl/cabac_clock_gate.sv rtl/cabac_ram_256x32.sv
MACRO_RTL = rtl/cabac_regfile_128x64.sv rtl/cabac_regfile_64x64.sv rtl/cabac_ram_256x64.sv rtl/cabac_ram_256x32.sv

.PHONY: unit-shared
unit-shared: unit-macro-models unit-link-queues unit-byte-fifo unit-above-store unit-shared-path

# build BENCH, FILES
define bench
$(UNIT_BUILD)/$(1)/V$(1)_tb: tests/unit/shared/$(1)_tb.sv $(2) $(MODELS)
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module $(1)_tb -Mdir $(UNIT_BUILD)/$(1) $$^ > $(UNIT_BUILD)/$(1).build.log 2>&1 \
	  || (tail -20 $(UNIT_BUILD)/$(1).build.log; false)
endef

$(eval $(call bench,macro_models,$(MACRO_RTL)))
$(eval $(call bench,link_queues,$(LINK_RTL)))
$(eval $(call bench,byte_fifo,$(FIFO_RTL)))
$(eval $(call bench,above_store,$(ABOVE_RTL)))
$(eval $(call bench,shared_path,$(sort $(PATH_RTL))))

.PHONY: unit-macro-models unit-link-queues unit-byte-fifo unit-above-store unit-shared-path
unit-macro-models: $(UNIT_BUILD)/macro_models/Vmacro_models_tb
	$<

unit-link-queues: $(UNIT_BUILD)/link_queues/Vlink_queues_tb
	$< +seed=1
	$< +seed=2

# Clock ratios: the design's, a faster and a slower reader, nearly equal periods, and the clocks swapped
unit-byte-fifo: $(UNIT_BUILD)/byte_fifo/Vbyte_fifo_tb
	$< +core_ps=1167 +out_ps=1666 +seed=1
	$< +core_ps=1167 +out_ps=577 +seed=2
	$< +core_ps=1167 +out_ps=3331 +seed=3
	$< +core_ps=1000 +out_ps=1003 +seed=4
	$< +core_ps=1666 +out_ps=1167 +seed=5

unit-above-store: $(UNIT_BUILD)/above_store/Vabove_store_tb
	$< +seed=1

unit-shared-path: $(UNIT_BUILD)/shared_path/Vshared_path_tb
	$< +seed=1
	$< +seed=2
	$< +seed=3
