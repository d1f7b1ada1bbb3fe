# hand-off views of one routed variant: make handoff VARIANT=NAME [SIGNOFF_OUT=build/signoff/dfe]
# Parasitics and port figures come from a sign-off run of that variant's database, whose
# folder is SIGNOFF_OUT, and hold only for the mode SDCs that this run judged. They are
# read from HANDOFF_SDC_DIR. Each OpenROAD session runs alone and with two threads.

HANDOFF_RESULTS = $(CURDIR)/build/flow/results/sky130hd/dfe/$(VARIANT)
HANDOFF = build/handoff/$(VARIANT)
SIGNOFF_OUT ?= build/signoff/dfe
HANDOFF_SDC_DIR ?= constraints
HANDOFF_THREADS ?= 2
HANDOFF_RUN ?= variant $(VARIANT)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HANDOFF_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
HANDOFF_OPENROAD = timeout 3600 openroad -exit -no_init -threads $(HANDOFF_THREADS)

HANDOFF_VIEWS := $(HANDOFF)/dfe.gds $(HANDOFF)/dfe.lef $(HANDOFF)/dfe.v $(HANDOFF)/dfe.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/dfe_$(corner).spef $(HANDOFF)/lib/dfe_$(corner).lib $(HANDOFF)/lib/dfe_$(corner)_min.lib) \
  $(HANDOFF)/sdc/dfe_func.sdc $(HANDOFF)/sdc/dfe_shift.sdc

.PHONY: handoff handoff-check handoff-inputs

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(VARIANT) in $(HANDOFF)"

# inputs
# A missing input stops the build here with its name, before any tool starts.
handoff-inputs:
	@test -n "$(PDK_ROOT)" || { echo "handoff: PDK_ROOT is not set" >&2; exit 1; }
	@for file in $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds \
	  $(HANDOFF_SRAM_KIT)/gds/$(HANDOFF_SRAM).gds $(HANDOFF_SRAM_KIT)/lef/$(HANDOFF_SRAM).lef \
	  $(SIGNOFF_OUT)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef); do \
	  test -f $$file || { echo "handoff: missing $$file" >&2; exit 1; }; \
	done

# layout
$(HANDOFF)/dfe.gds: $(HANDOFF_RESULTS)/6_final.gds scripts/handoff_gds.py | handoff-inputs
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_gds.py $< $(HANDOFF_SRAM_KIT)/gds/$(HANDOFF_SRAM).gds \
	  $(HANDOFF_SRAM_KIT)/lef/$(HANDOFF_SRAM).lef $(@D)/partial_$(@F)
	mv $(@D)/partial_$(@F) $@

# abstract and netlists, one session
$(HANDOFF)/dfe.lef $(HANDOFF)/dfe.v $(HANDOFF)/dfe.pg.v &: $(HANDOFF_RESULTS)/6_final.odb scripts/handoff_views.tcl scripts/handoff_names.tcl | handoff-inputs
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_OUT=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/views.log; exit 1; }
	@tail -1 $(HANDOFF)/views.log

# sign-off parasitics and mean clock arrivals
$(HANDOFF)/arrival.tsv $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/dfe_$(corner).spef) &: \
  $(HANDOFF_RESULTS)/6_final.odb $(SIGNOFF_OUT)/report.json $(HANDOFF_SDC_DIR)/dfe_func.sdc $(HANDOFF_SDC_DIR)/dfe_shift.sdc \
  scripts/handoff_signoff.py | handoff-inputs
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_signoff.py $(SIGNOFF_OUT) $< $(HANDOFF) $(HANDOFF_SDC_DIR)

# constraints by mode, and the copy without drivers for the timing model
$(HANDOFF)/sdc/dfe_func.sdc $(HANDOFF)/lib/dfe_func_model.sdc &: $(HANDOFF)/arrival.tsv $(HANDOFF_SDC_DIR)/dfe_func.sdc scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF)/lib
	python3 scripts/handoff_sdc.py func $< $(HANDOFF)/sdc/dfe_func.sdc --model $(HANDOFF)/lib/dfe_func_model.sdc \
	  --source $(HANDOFF_SDC_DIR)/dfe_func.sdc --run "$(HANDOFF_RUN)"

$(HANDOFF)/sdc/dfe_shift.sdc: $(HANDOFF)/arrival.tsv $(HANDOFF_SDC_DIR)/dfe_shift.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py shift $< $@ --source $(HANDOFF_SDC_DIR)/dfe_shift.sdc --run "$(HANDOFF_RUN)"

# timing models, one corner a session, each as a max and a min view
# Each corner waits for the one before, so that one OpenROAD session runs at a time.
define handoff_model_rule
$(HANDOFF)/lib/dfe_$(1).lib $(HANDOFF)/lib/dfe_$(1)_min.lib &: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF)/spef/dfe_$(1).spef \
  $(HANDOFF)/lib/dfe_func_model.sdc scripts/handoff_model.tcl scripts/handoff_names.tcl | $(2) $(HANDOFF)/dfe.lef
	HANDOFF_ODB=$$< HANDOFF_SPEF=$(HANDOFF)/spef/dfe_$(1).spef HANDOFF_SDC=$(HANDOFF)/lib/dfe_func_model.sdc \
	  HANDOFF_CORNER=$(1) HANDOFF_LIB=$(HANDOFF)/lib/dfe_$(1).lib.tmp HANDOFF_MIN_LIB=$(HANDOFF)/lib/dfe_$(1)_min.lib.tmp \
	  $(HANDOFF_OPENROAD) scripts/handoff_model.tcl > $(HANDOFF)/lib/dfe_$(1).log 2>&1 \
	  || { grep -v STA-1648 $(HANDOFF)/lib/dfe_$(1).log | tail -20; exit 1; }
	mv $(HANDOFF)/lib/dfe_$(1).lib.tmp $(HANDOFF)/lib/dfe_$(1).lib
	mv $(HANDOFF)/lib/dfe_$(1)_min.lib.tmp $(HANDOFF)/lib/dfe_$(1)_min.lib
	@echo "handoff: $(HANDOFF)/lib/dfe_$(1).lib and its min view"
endef
$(eval $(call handoff_model_rule,ss_100C_1v60,))
$(eval $(call handoff_model_rule,tt_025C_1v80,$(HANDOFF)/lib/dfe_ss_100C_1v60.lib))
$(eval $(call handoff_model_rule,ff_n40C_1v95,$(HANDOFF)/lib/dfe_tt_025C_1v80.lib))

# read back: pins per edge, abstract against model and netlist, and each corner's max and min
# views against sign-off's port slacks at that corner, one session a corner
handoff-check: $(HANDOFF_VIEWS)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF=$(HANDOFF) SIGNOFF_OUT=$(SIGNOFF_OUT) HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) scripts/handoff_check.tcl \
	    > $(HANDOFF)/check_$$corner.log 2>&1 || true; \
	  tail -1 $(HANDOFF)/check_$$corner.log; \
	  tail -1 $(HANDOFF)/check_$$corner.log | grep -q "^handoff_check: $$corner pass" || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "handoff-check failed" >&2; exit 1; }
