# Hand-off views of the routed block

# The routed database, the folder of the views and the kit, each open to another layout
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_RCX_RULES ?= $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_TECH_LEF ?= $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_DIE ?= $(DIE_AREA)
VIEWS_CORNERS = ss ff
VIEWS_THREADS ?= $(FLOW_THREADS)
VIEWS_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/cabac_func.sdc

# Each corner's cell libraries, the same files as the flow's corner lists, with the macros' typical views
VIEWS_LIB_NAMES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
views_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach name,$(VIEWS_LIB_NAMES),\
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name)))) $(ADDITIONAL_LIBS)
VIEWS_LIB_CORNER_ss = SS
VIEWS_LIB_CORNER_ff = FF
VIEWS_LIBS_ss = $(call views_libs,SS)
VIEWS_LIBS_ff = $(call views_libs,FF)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,cabac.gds cabac.lef cabac.v cabac_func.sdc cabac_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),cabac_$(corner).lib cabac_$(corner).spef))

.PHONY: views views-files views-check views-check-test views-clean

# Views of the seven routed layouts, the frozen design's, the ECO's, the speed grade's, its metal-only change's, the
# tall outline's, the power-recovery revision's and its symmetric-MVD change's, each built from its own database and shown to load before the
# target ends. The ECO's folder also takes the kit-update scripts and what they derived.
views: flow-final eco
	+$(MAKE) --no-print-directory views-files views-check
	+$(MAKE) --no-print-directory eco-views
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz flow-final
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz views-files views-check
	+$(MAKE) --no-print-directory metal-eco-layout
	+$(MAKE) --no-print-directory metal-eco-views
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_tall flow-final
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_tall views-files views-check
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_lp flow-final
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_lp views-files views-check
	+$(MAKE) --no-print-directory smvd-synth smvd-layout
	+$(MAKE) --no-print-directory smvd-views

views-files: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# Copy the layout, netlist and constraints
$(VIEWS_DIR)/cabac.gds: $(VIEWS_RESULTS)/6_final.gds
$(VIEWS_DIR)/cabac.v: $(VIEWS_RESULTS)/6_final.v
$(VIEWS_DIR)/cabac_func.sdc: $(VIEWS_FUNC_SDC)
$(VIEWS_DIR)/cabac_shift.sdc: $(PROJECT_ROOT)/constraints/cabac_shift.sdc
$(VIEWS_DIR)/cabac.gds $(VIEWS_DIR)/cabac.v $(VIEWS_DIR)/cabac_func.sdc $(VIEWS_DIR)/cabac_shift.sdc:
	@test -s $< || { echo "views: $< is missing or empty"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Take the drivers off the clock ports for the model, because write_timing_model may count a clock port's
# driving cell into every arc of that clock, where the top then adds its own tree
$(VIEWS_WORK)/cabac_func_model.sdc: $(VIEWS_FUNC_SDC)
	mkdir -p $(VIEWS_WORK)
	@test $$(grep -c '^set_driving_cell .*\[all_inputs\]$$' $<) -eq 1 \
	  || { echo "views: $< must drive the inputs in exactly one set_driving_cell line"; exit 1; }
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@

# Write each corner's model in a session of its own, since with both corners loaded the fast model
# takes the slow corner's delays
$(VIEWS_DIR)/cabac_%.lib $(VIEWS_DIR)/cabac_%.spef: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_WORK)/cabac_func_model.sdc \
  $(FLOW_DIR)/write_views.tcl
	@for lib in $(VIEWS_LIBS_$*); do test -f $$lib || { echo "views: no library $$lib"; exit 1; }; done
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/cabac_$*.lib $(VIEWS_DIR)/cabac_$*.spef
	cd $(VIEWS_WORK) && env VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_WORK)/cabac_func_model.sdc \
	  RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/write_views.tcl > $(VIEWS_WORK)/write_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/write_$*.log; exit 1; }
	@test -s $(VIEWS_DIR)/cabac_$*.lib && test -s $(VIEWS_DIR)/cabac_$*.spef \
	  || { echo "views: the $* session wrote no model or no parasitics"; exit 1; }

$(VIEWS_DIR)/cabac.lef: $(VIEWS_RESULTS)/6_final.odb $(FLOW_DIR)/write_abstract.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $@
	cd $(VIEWS_WORK) && env VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_LEF=$@ \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/write_abstract.tcl > $(VIEWS_WORK)/write_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/write_lef.log; exit 1; }
	@test -s $@ || { echo "views: no abstract written"; exit 1; }

# Check the abstract's outline, pins and obstructions against the die and the netlist
define check_abstract
cd $(VIEWS_WORK) && env FLOW_DIR=$(FLOW_DIR) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(1) \
  VIEWS_NETLIST=$(VIEWS_DIR)/cabac.v VIEWS_DIE="$(VIEWS_DIE)" \
  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/check_abstract.tcl > $(2) 2>&1
endef

$(VIEWS_WORK)/abstract_check.log: $(VIEWS_DIR)/cabac.lef $(VIEWS_DIR)/cabac.v $(FLOW_DIR)/check_abstract.tcl \
  $(FLOW_DIR)/views_ports.tcl
	$(call check_abstract,$<,$@.new) || { grep -E "FAIL|rror" $@.new; exit 1; }
	mv $@.new $@

# Time the ports through each model in a fresh session, and through the routed layout with that
# corner's parasitics
$(VIEWS_WORK)/probe_model_%.log: $(VIEWS_DIR)/cabac_%.lib $(VIEWS_DIR)/cabac.v $(VIEWS_WORK)/cabac_func_model.sdc \
  $(FLOW_DIR)/views_probe.tcl $(FLOW_DIR)/views_ports.tcl
	cd $(VIEWS_WORK) && env FLOW_DIR=$(FLOW_DIR) VIEWS_CORNER=$* VIEWS_SOURCE=model VIEWS_LIB=$< \
	  VIEWS_DRIVER_LIB=$(filter %_INVBUF_RVT_$(VIEWS_LIB_CORNER_$*)_nldm_220122.lib.gz,$(VIEWS_LIBS_$*)) \
	  VIEWS_NETLIST=$(VIEWS_DIR)/cabac.v VIEWS_SDC=$(VIEWS_WORK)/cabac_func_model.sdc \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/views_probe.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(VIEWS_WORK)/probe_layout_%.log: $(VIEWS_DIR)/cabac_%.spef $(VIEWS_RESULTS)/6_final.odb $(VIEWS_DIR)/cabac.v \
  $(VIEWS_WORK)/cabac_func_model.sdc $(FLOW_DIR)/views_probe.tcl $(FLOW_DIR)/views_ports.tcl
	cd $(VIEWS_WORK) && env FLOW_DIR=$(FLOW_DIR) VIEWS_CORNER=$* VIEWS_SOURCE=layout VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$< VIEWS_NETLIST=$(VIEWS_DIR)/cabac.v \
	  VIEWS_SDC=$(VIEWS_WORK)/cabac_func_model.sdc \
	  $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views_probe.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@

VIEWS_PROBES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/probe_model_$(corner).log $(VIEWS_WORK)/probe_layout_$(corner).log)

views-check: $(VIEWS_WORK)/abstract_check.log $(VIEWS_PROBES)
	grep -E "^views-check|^views: obstructions" $(VIEWS_WORK)/abstract_check.log
	grep -h "unannotated drivers" $(VIEWS_WORK)/probe_layout_*.log
	python3 $(FLOW_DIR)/views_compare.py --sdc $(VIEWS_WORK)/cabac_func_model.sdc $(VIEWS_PROBES)

# The checks, shown failing on a damaged abstract and on a fast model that has the slow corner's delays
VIEWS_BAD = $(VIEWS_WORK)/damaged
views-check-test: $(VIEWS_WORK)/abstract_check.log $(VIEWS_PROBES)
	mkdir -p $(VIEWS_BAD)
	sed -e 's/^  SIZE 240.84 BY 120.42 ;/  SIZE 240.84 BY 120.00 ;/' -e '/^  PIN bin_data\[0\]$$/,/^  END bin_data\[0\]$$/d' \
	  $(VIEWS_DIR)/cabac.lef > $(VIEWS_BAD)/cabac.lef
	if ( $(call check_abstract,$(VIEWS_BAD)/cabac.lef,$(VIEWS_BAD)/abstract_check.log) ); then \
	  echo "views-check-test: the damaged abstract passed"; exit 1; fi
	grep -q "FAIL size 240.84 x 120.0," $(VIEWS_BAD)/abstract_check.log
	grep -q "FAIL every port has a pin (1 missing: bin_data\[0\])" $(VIEWS_BAD)/abstract_check.log
	sed 's/^views-figure ss /views-figure ff /' $(VIEWS_WORK)/probe_model_ss.log > $(VIEWS_BAD)/probe_model_ff.log
	grep -v "^views-figure ss layout bin_data_hold " $(VIEWS_WORK)/probe_layout_ss.log > $(VIEWS_BAD)/probe_layout_ss.log
	if python3 $(FLOW_DIR)/views_compare.py --sdc $(VIEWS_WORK)/cabac_func_model.sdc $(VIEWS_WORK)/probe_model_ss.log \
	  $(VIEWS_BAD)/probe_layout_ss.log $(VIEWS_BAD)/probe_model_ff.log $(VIEWS_WORK)/probe_layout_ff.log \
	  > $(VIEWS_BAD)/compare.log; then echo "views-check-test: the slow fast model passed"; exit 1; fi
	grep -q "FAIL ss bin_data_hold: no figure from layout" $(VIEWS_BAD)/compare.log
	grep -q "FAIL ff bs_tvalid_clock_to_output_late: the model is .* off the layout" $(VIEWS_BAD)/compare.log
	grep -q "FAIL bs_tvalid_clock_to_output_late: the ff model .* is not faster than the ss" $(VIEWS_BAD)/compare.log
	@echo "views-check-test: the damaged abstract and the slow fast model fail as planted"

views-clean:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
