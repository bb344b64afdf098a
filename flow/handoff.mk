# Hand-off views of every level, from the final databases and committed files (make handoff HANDOFF_OUT=build/handoff)

HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)_work
HANDOFF_TOP := gridder_top
HANDOFF_PARTITIONS := gridder_tile gridder_frontend
HANDOFF_LEVELS := $(HANDOFF_TOP) $(HANDOFF_PARTITIONS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads 2
HANDOFF_RUN := bash flow/handoff_run.sh
export HANDOFF_OUT HANDOFF_WORK

.PHONY: handoff handoff-views handoff-check handoff-check-test

# The folder is built afresh every time, so that no view of an earlier
# database stays behind.
handoff:
	$(if $(strip $(HANDOFF_OUT)),,$(error HANDOFF_OUT is empty))
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_LEVELS) core_pll)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-views
	bash flow/handoff_manifest.sh

# copies: netlist, layout, parasitics, constraints, and the partitions'
# abstracts and timing views that the top was built on
HANDOFF_COPIES := $(foreach level,$(HANDOFF_LEVELS), \
  $(level)/$(level).gds:build/$(level)/6_final.gds \
  $(level)/$(level).v:build/$(level)/6_final.v \
  $(foreach mode,func shift,$(level)/$(level).$(mode).sdc:constraints/$(level).$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).spef:build/$(level)/6_final_$(corner).spef)) \
  $(foreach level,$(HANDOFF_PARTITIONS), \
  $(level)/$(level).lef:build/$(level)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib:build/$(level)/$(level)_$(corner).lib))

define handoff_copy
$(HANDOFF_OUT)/$(1): $(2)
	@$$(HANDOFF_RUN) $$@ -- cp $$< $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# top: abstract
$(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef: build/$(HANDOFF_TOP)/6_final.odb flow/handoff_views.tcl
	@$(HANDOFF_RUN) $@ -- env LEVEL=$(HANDOFF_TOP) VIEW=abstract CHECKPOINT=$< \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(HANDOFF_TOP)_abstract.log flow/handoff_views.tcl

# top: timing models, one corner and mode a session
# They read the SDC copies in the folder, so that a constraint edited
# meanwhile cannot part a model from its SDC. A partition's scan clock
# enters at its functional clock pins, where the functional model already
# times every port, so only the top, whose scan clock has a pin of its own,
# gets a shift-mode model.
HANDOFF_PARTITION_VIEWS := $(foreach level,$(HANDOFF_PARTITIONS),build/$(level)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/$(level)/$(level)_$(corner).lib))

define handoff_model
$(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP)$(if $(filter shift,$(1)),_shift)_$(2).lib: \
    build/$(HANDOFF_TOP)/6_final.odb build/$(HANDOFF_TOP)/6_final_$(2).spef $(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP).$(1).sdc \
    flow/handoff_views.tcl flow/common.tcl $(HANDOFF_PARTITION_VIEWS)
	@$$(HANDOFF_RUN) $$@ -- env LEVEL=$(HANDOFF_TOP) VIEW=liberty MODE=$(1) CORNERS=$(2) CHECKPOINT=build/$(HANDOFF_TOP)/6_final.odb \
	  SDC=$(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP).$(1).sdc \
	  $$(HANDOFF_OPENROAD) -log $$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(1)_$(2).log flow/handoff_views.tcl
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(corner).lib $(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_shift_$(corner).lib)

# PLL views, from their generator
# The generator writes beside itself and takes no arguments, so it is
# imported and pointed at the hand-off folder.
HANDOFF_PLL_VIEWS := $(addprefix $(HANDOFF_OUT)/core_pll/,core_pll.lef core_pll_ss.lib core_pll_tt.lib core_pll_ff.lib)
HANDOFF_PLL_GENERATOR := import sys; from pathlib import Path; sys.path.insert(0, "views/core_pll"); \
  import generate_views; generate_views.OUTPUT_DIR = Path(sys.argv[1]); generate_views.main()

$(firstword $(HANDOFF_PLL_VIEWS)): views/core_pll/generate_views.py
	@$(HANDOFF_RUN) $(HANDOFF_PLL_VIEWS) -- python3 -B -c '$(HANDOFF_PLL_GENERATOR)' $(HANDOFF_OUT)/core_pll

$(wordlist 2,4,$(HANDOFF_PLL_VIEWS)): $(firstword $(HANDOFF_PLL_VIEWS)) ;

handoff-views: $(addprefix $(HANDOFF_OUT)/,$(foreach pair,$(HANDOFF_COPIES),$(word 1,$(subst :, ,$(pair))))) \
  $(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef $(HANDOFF_MODELS) $(HANDOFF_PLL_VIEWS)

# own check of the folder: copies, the top's abstract and its timing models
handoff-check:
	$(HANDOFF_OPENROAD) flow/checks/handoff_check.tcl

handoff-check-test:
	bash tests/handoff_check_fails.sh
