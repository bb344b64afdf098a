# Lakeshore-GRD implementation flow, one level at a time (make place LEVEL=gridder_tile)

LEVEL ?= gridder_tile
# Results repeat exactly only at one thread count, 7 at every level, so that
# two levels build side by side.
NUM_THREADS ?= 7
PARTITIONS := gridder_tile gridder_frontend
LEVELS := $(PARTITIONS) gridder_top

BUILD := build/$(LEVEL)
STAMP := flow/hash_stamp.sh
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

# Yosys's abc hangs with a dumb terminal or a long TMPDIR.
export TMPDIR := /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM := xterm
endif
export LEVEL NUM_THREADS

ifeq ($(LEVEL),gridder_top)
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef $(foreach c,slow typical fast,build/$(p)/$(p)_$(c).lib))
PLL_VIEWS := views/core_pll/core_pll.lef $(foreach c,ss tt ff,views/core_pll/core_pll_$(c).lib)
endif

RTL = $(shell tclsh flow/rtl_files.tcl $(LEVEL))
# A level's stages read only its own settings.
SETTINGS = flow/settings/$(LEVEL).tcl
SDC := constraints/$(LEVEL).func.sdc constraints/$(LEVEL).flow.sdc
TOOLS := $(BUILD)/tools.version
LEVEL_INPUTS = $(TOOLS) flow/common.tcl $(SETTINGS) $(SDC) $(PARTITION_VIEWS) $(PLL_VIEWS)

.PHONY: all all-place synth floorplan pdn place views partition-views tools clean

all: all-place

all-place:
	$(MAKE) --no-print-directory place LEVEL=gridder_tile
	$(MAKE) --no-print-directory place LEVEL=gridder_frontend
	$(MAKE) --no-print-directory place LEVEL=gridder_top

# hand-off views (make handoff, make handoff-check)
include flow/handoff.mk

# Tool versions, part of every stage's inputs. The stamp is written under the
# level's lock and through a file of its own, since two makes can reach it at once.
tools:
	@mkdir -p $(BUILD)
	@flock $(BUILD)/.lock sh -c 'new=$$(mktemp $(TOOLS).XXXXXX) && chmod 644 $$new && { yosys -V; openroad -version; } > $$new && \
	  if cmp -s $$new $(TOOLS); then rm $$new; else mv $$new $(TOOLS); fi'

synth: tools
	@mkdir -p $(BUILD)
	@$(STAMP) $(BUILD)/1_synth.stamp \
	  "$(BUILD)/1_synth.v $(BUILD)/1_synth.stat" \
	  "$(TOOLS) flow/synth.tcl flow/rtl_files.tcl $(RTL)" \
	  sh -c 'yosys -c flow/synth.tcl -l $(BUILD)/1_synth.log > /dev/null || { tail -20 $(BUILD)/1_synth.log; exit 1; }; cat $(BUILD)/1_synth.stat'

ifeq ($(LEVEL),gridder_top)
floorplan: partition-views
endif

# The partitions build side by side under make -j2.
partition-views: $(foreach p,$(PARTITIONS),views-$(p))

views-%:
	@$(MAKE) --no-print-directory views LEVEL=$*

floorplan: synth
	@$(STAMP) $(BUILD)/2_floorplan.stamp \
	  "$(BUILD)/2_floorplan.odb" \
	  "$(LEVEL_INPUTS) $(BUILD)/1_synth.v $(FLOORPLAN_SCRIPTS)" \
	  env CHECKPOINT=$(BUILD)/1_synth.v $(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

pdn: floorplan
	@$(STAMP) $(BUILD)/3_pdn.stamp \
	  "$(BUILD)/3_pdn.odb" \
	  "$(LEVEL_INPUTS) $(BUILD)/2_floorplan.odb flow/pdn.tcl" \
	  env CHECKPOINT=$(BUILD)/2_floorplan.odb $(OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl

place: pdn
	@$(STAMP) $(BUILD)/4_place.stamp \
	  "$(BUILD)/4_place.odb $(BUILD)/scan_chains.txt" \
	  "$(LEVEL_INPUTS) $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl" \
	  env CHECKPOINT=$(BUILD)/3_pdn.odb $(OPENROAD) -log $(BUILD)/4_place.log flow/place.tcl

# Only the top has steps of its own: the lane fences, clock trunks, its
# repair on global routes and its ECO. A level's own ECO steps are
# flow/eco_LEVEL.tcl.
TOP_ONLY = $(if $(filter gridder_top,$(LEVEL)),$(1))
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_insert.tcl $(call TOP_ONLY,flow/top_floorplan.tcl)
CTS_SCRIPTS = flow/cts.tcl $(call TOP_ONLY,flow/clock_trunks.tcl flow/clock_tap_procs.tcl)
ROUTE_SCRIPTS = flow/route.tcl $(call TOP_ONLY,flow/top_route_repair.tcl)
ECO_SCRIPTS = flow/eco.tcl $(wildcard flow/eco_$(LEVEL).tcl) $(call TOP_ONLY,flow/clock_tap_procs.tcl)

cts: place
	@$(STAMP) $(BUILD)/5_cts.stamp \
	  "$(BUILD)/5_cts.odb" \
	  "$(LEVEL_INPUTS) $(BUILD)/4_place.odb $(CTS_SCRIPTS)" \
	  env CHECKPOINT=$(BUILD)/4_place.odb $(OPENROAD) -log $(BUILD)/5_cts.log flow/cts.tcl

route: cts
	@$(STAMP) $(BUILD)/6_route.stamp \
	  "$(BUILD)/6_route.odb" \
	  "$(LEVEL_INPUTS) $(BUILD)/5_cts.odb $(ROUTE_SCRIPTS)" \
	  env CHECKPOINT=$(BUILD)/5_cts.odb $(OPENROAD) -log $(BUILD)/6_route.log flow/route.tcl

eco: route
	@$(STAMP) $(BUILD)/6_eco.stamp \
	  "$(BUILD)/6_eco.odb" \
	  "$(LEVEL_INPUTS) $(BUILD)/6_route.odb $(ECO_SCRIPTS)" \
	  env CHECKPOINT=$(BUILD)/6_route.odb $(OPENROAD) -log $(BUILD)/6_eco.log flow/eco.tcl

finish: eco
	@$(STAMP) $(BUILD)/6_final.stamp \
	  "$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds $(foreach c,slow typical fast,$(BUILD)/6_final_$(c).spef)" \
	  "$(LEVEL_INPUTS) $(BUILD)/6_eco.odb flow/finish.tcl" \
	  env CHECKPOINT=$(BUILD)/6_eco.odb $(OPENROAD) -log $(BUILD)/6_final.log flow/finish.tcl

.PHONY: cts route eco finish

# A partition's abstract and timing views, one corner per session.
VIEW_CHECKPOINT := $(BUILD)/6_final.odb

views: finish
	@$(STAMP) $(BUILD)/views.stamp \
	  "$(BUILD)/$(LEVEL).lef $(foreach c,slow typical fast,$(BUILD)/$(LEVEL)_$(c).lib)" \
	  "$(LEVEL_INPUTS) $(VIEW_CHECKPOINT) $(foreach c,slow typical fast,$(BUILD)/6_final_$(c).spef) flow/views.tcl" \
	  sh -c 'for corner in slow typical fast; do \
	    CORNERS=$$corner CHECKPOINT=$(VIEW_CHECKPOINT) $(OPENROAD) -log $(BUILD)/views_$$corner.log flow/views.tcl || exit 1; \
	  done'

clean:
	rm -rf $(foreach l,$(LEVELS),build/$(l))

# Continuous integration: sign-off's source checks, mutants and coverage on the top,
# the tile through placement with its floorplan check, and sign-off's early
# checks on every level. Each step's verdict is counted, and every step runs
# even after one fails.
CI_OUT := build/ci
.PHONY: ci ci-bench ci-place ci-early ci-floorplan ci-four-state ci-terms

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results
	@$(MAKE) --no-print-directory ci-bench || echo "fail bench" >> $(CI_OUT)/results
	@$(MAKE) --no-print-directory ci-place || echo "fail place" >> $(CI_OUT)/results
	@$(MAKE) --no-print-directory ci-floorplan || echo "fail floorplan" >> $(CI_OUT)/results
	@$(MAKE) --no-print-directory ci-early || echo "fail early" >> $(CI_OUT)/results
	@$(MAKE) --no-print-directory ci-four-state || echo "fail four-state" >> $(CI_OUT)/results
	@$(MAKE) --no-print-directory ci-terms || echo "fail bench at other sizes" >> $(CI_OUT)/results
	@passed=$$(grep -c '^pass' $(CI_OUT)/results || true); failed=$$(grep -c '^fail' $(CI_OUT)/results || true); \
	  cat $(CI_OUT)/results; echo "$$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

ci-bench:
	signoff run signoff/gridder_top.toml --only lock,design,bench,mutants,coverage,faults --out $(CI_OUT)/top_bench
	@echo "pass bench" >> $(CI_OUT)/results

ci-place:
	$(MAKE) --no-print-directory place LEVEL=gridder_tile
	@echo "pass place" >> $(CI_OUT)/results

ci-floorplan:
	LEVEL=gridder_tile $(OPENROAD) flow/checks/floorplan_check.tcl
	bash tests/floorplan_check_fails.sh
	@echo "pass floorplan" >> $(CI_OUT)/results

ci-early:
	$(MAKE) --no-print-directory synth LEVEL=gridder_frontend
	$(MAKE) --no-print-directory synth LEVEL=gridder_top
	signoff run signoff/gridder_tile.toml --early build/gridder_tile/4_place.odb --out $(CI_OUT)/tile_early
	signoff run signoff/gridder_frontend.toml --early build/gridder_frontend/1_synth.v --out $(CI_OUT)/frontend_early
	signoff run signoff/gridder_top.toml --early build/gridder_top/1_synth.v --out $(CI_OUT)/top_early
	@echo "pass early" >> $(CI_OUT)/results

ci-four-state:
	$(MAKE) --no-print-directory four-state
	@echo "pass four-state" >> $(CI_OUT)/results

ci-terms:
	$(MAKE) --no-print-directory bench-terms
	@echo "pass bench at other sizes" >> $(CI_OUT)/results

# Scan shift through every chain of a level's netlist (make scan-shift
# LEVEL=gridder_top SCAN_CHECKPOINT=6_final.odb), the RTL's four-state
# reset check, and sign-off's bench at TERMS = 2 and 4.
SCAN_CHECKPOINT ?= 4_place.odb
.PHONY: scan-shift four-state bench-terms

scan-shift:
	CHECKPOINT=$(SCAN_CHECKPOINT) bash tests/scan_shift/scan_shift.sh $(LEVEL)

four-state:
	bash tests/four_state/four_state.sh

bench-terms:
	bash tests/terms/bench_terms.sh

# Sign-off of every level from committed files: each level to GDS (the
# partitions with their views), the whole sign-off run in every mode, the
# scan shift on the final netlist, our own target checks, the four-state
# reset check, the bench at the other sizes of TERMS, and flat timing
# across both levels. Every step runs even after one fails. A level's
# verdict is pass only at SIGNOFF PASS; SIGNOFF OPEN is counted as open,
# and make signoff fails unless every level passes and every own check
# passes.
SIGNOFF_OUT := build/signoff
.PHONY: picture

# picture of the final layout, for the run records
picture: finish
	klayout -zz -r flow/picture.py -rd level=$(LEVEL)

.PHONY: signoff signoff-level top-build targets ir-split targets-test flat-timing flat-timing-test

# The Makefile exports LEVEL, so flat timing names the top itself.
flat-timing:
	LEVEL=gridder_top bash flow/flat_timing.sh

flat-timing-test:
	LEVEL=gridder_top bash tests/flat_timing_fails.sh

targets: finish
	$(OPENROAD) -log $(BUILD)/targets.log flow/checks/targets.tcl

ir-split:
	python3 flow/checks/ir_split.py --top $(SIGNOFF_OUT)/gridder_top/report.json \
	  $(foreach p,$(PARTITIONS),--partition $(SIGNOFF_OUT)/$(p)/report.json)

targets-test:
	bash tests/targets_fail.sh

# Under make -j3 the partitions' sign-off runs go on beside the top's build,
# which needs only their views. The top's own sign-off waits for theirs,
# since its levels check reads their verdicts when it starts. Each level
# keeps its own results file.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/results $(foreach l,$(LEVELS),$(SIGNOFF_OUT)/$(l).results)
	@$(MAKE) --no-print-directory partition-views || echo "fail partition views" >> $(SIGNOFF_OUT)/results
	@$(MAKE) --no-print-directory $(foreach p,$(PARTITIONS),signoff-$(p)) top-build
	@$(MAKE) --no-print-directory signoff-gridder_top
	@cat $(foreach l,$(LEVELS),$(SIGNOFF_OUT)/$(l).results) >> $(SIGNOFF_OUT)/results
	@$(MAKE) --no-print-directory four-state > $(SIGNOFF_OUT)/four_state.log 2>&1 \
	  && echo "pass four-state reset check" >> $(SIGNOFF_OUT)/results || echo "fail four-state reset check" >> $(SIGNOFF_OUT)/results
	@$(MAKE) --no-print-directory bench-terms > $(SIGNOFF_OUT)/bench_terms.log 2>&1 \
	  && echo "pass bench at TERMS 2 and 4" >> $(SIGNOFF_OUT)/results || echo "fail bench at TERMS 2 and 4" >> $(SIGNOFF_OUT)/results
	@$(MAKE) --no-print-directory flat-timing > $(SIGNOFF_OUT)/flat_timing.log 2>&1 \
	  && echo "pass flat timing" >> $(SIGNOFF_OUT)/results || echo "fail flat timing" >> $(SIGNOFF_OUT)/results
	@$(MAKE) --no-print-directory ir-split > $(SIGNOFF_OUT)/ir_split.log 2>&1 \
	  && echo "pass IR split" >> $(SIGNOFF_OUT)/results || echo "fail IR split" >> $(SIGNOFF_OUT)/results
	@$(MAKE) --no-print-directory handoff > $(SIGNOFF_OUT)/handoff.log 2>&1 \
	  && $(MAKE) --no-print-directory handoff-check >> $(SIGNOFF_OUT)/handoff.log 2>&1 \
	  && echo "pass hand-off views and their check" >> $(SIGNOFF_OUT)/results \
	  || echo "fail hand-off views and their check" >> $(SIGNOFF_OUT)/results
	@passed=$$(grep -c '^pass' $(SIGNOFF_OUT)/results || true); \
	  open=$$(grep -c '^open' $(SIGNOFF_OUT)/results || true); \
	  failed=$$(grep -c '^fail' $(SIGNOFF_OUT)/results || true); \
	  cat $(SIGNOFF_OUT)/results; echo "$$passed passed, $$open open, $$failed failed"; \
	  [ "$$open" -eq 0 ] && [ "$$failed" -eq 0 ]

signoff-%:
	@$(MAKE) --no-print-directory signoff-level LEVEL=$* || echo "fail $*" >> $(SIGNOFF_OUT)/$*.results

top-build:
	@$(MAKE) --no-print-directory finish LEVEL=gridder_top || echo "fail gridder_top build" >> $(SIGNOFF_OUT)/gridder_top.results

LEVEL_RESULTS = $(SIGNOFF_OUT)/$(LEVEL).results

signoff-level:
	@if [ $(LEVEL) = gridder_top ]; then $(MAKE) --no-print-directory finish; else $(MAKE) --no-print-directory views; fi
	@signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT)/$(LEVEL) > $(SIGNOFF_OUT)/$(LEVEL).log 2>&1; \
	  verdict=$$(tail -1 $(SIGNOFF_OUT)/$(LEVEL).log); echo "$(LEVEL): $$verdict"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) echo "pass $(LEVEL) sign-off: $$verdict" >> $(LEVEL_RESULTS) ;; \
	    "SIGNOFF OPEN"*) echo "open $(LEVEL) sign-off: $$verdict" >> $(LEVEL_RESULTS) ;; \
	    *) echo "fail $(LEVEL) sign-off: $$verdict" >> $(LEVEL_RESULTS) ;; \
	  esac
	@$(MAKE) --no-print-directory scan-shift SCAN_CHECKPOINT=6_final.odb > $(SIGNOFF_OUT)/$(LEVEL)_scan.log 2>&1 \
	  && echo "pass $(LEVEL) scan shift" >> $(LEVEL_RESULTS) || echo "fail $(LEVEL) scan shift" >> $(LEVEL_RESULTS)
	@$(MAKE) --no-print-directory targets > $(SIGNOFF_OUT)/$(LEVEL)_targets.log 2>&1 \
	  && echo "pass $(LEVEL) targets" >> $(LEVEL_RESULTS) || echo "fail $(LEVEL) targets" >> $(LEVEL_RESULTS)
	@if [ $(LEVEL) = gridder_top ]; then \
	  CHECK_DATABASE=build/gridder_top/6_final.odb $(OPENROAD) flow/checks/floorplan_check.tcl > $(SIGNOFF_OUT)/gridder_top_floorplan.log 2>&1 \
	    && echo "pass gridder_top floorplan check" >> $(LEVEL_RESULTS) || echo "fail gridder_top floorplan check" >> $(LEVEL_RESULTS); \
	fi
