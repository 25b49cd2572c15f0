# ============================================================================
# Makefile : synthesis, placement and checks of every level
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES  ?= 8
VARIANT    ?= base

PARTITIONS = l2c_bank l2c_walk
LEVELS     = $(PARTITIONS) l2c

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's
# command line. DFFHQx4 has no scan twin, and RVT is read only for the
# ports' driver.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# The flow's own Makefile runs serially (under -j its floorplan SDC has no
# rule), so that make -j2 signoff builds the two partitions side by side.
# A run repeats exactly only at the same thread count, so each level's is
# fixed: the walk builds at WALK_CORES beside the bank at NUM_CORES (14
# threads on this machine's 15 cores), and its closed database of run r63
# was built at 6.
WALK_CORES ?= 6
cores   = $(if $(filter l2c_walk,$(1)),$(WALK_CORES),$(NUM_CORES))
orfs    = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build FLOW_VARIANT=$(VARIANT) \
            NUM_CORES=$(call cores,$(1)) DONT_USE_CELLS='$(DONT_USE)' PYTHON_EXE=$(PYTHON_EXE) \
            PARTITION_VARIANT=$(PARTITION_VARIANT)
results = build/results/asap7/$(1)/$(VARIANT)

# Every partition closes in the ECO round on its routed database, in a
# variant of its own, and the top reads the partitions' views from there.
ECO_VARIANT       = $(if $(filter base,$(VARIANT)),eco,$(VARIANT)_eco)
PARTITION_VARIANT ?= $(ECO_VARIANT)
eco_results       = build/results/asap7/$(1)/$(ECO_VARIANT)

BANK_LEFS = asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
            fakeram_256x128.lef fakeram_256x64.lef

.PHONY: all synth place early signoff layout-checks ci ci-place early-netlist-l2c clean
all: place

include model/model.mk

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# A level in GRT_REPAIR_LEVELS repairs on its global routes in a step of
# its own (flow/lib/grt_repair.tcl), which rewrites 5_1_grt.odb once and
# leaves a database that it has written alone. The flow's own repair after
# global routing ran the walk's slew repair at about 610 nets a minute
# (runs r86 and r91), where the step took under a minute.
GRT_REPAIR_LEVELS = l2c_walk
grt_repair = $(if $(filter $(GRT_REPAIR_LEVELS),$(1)),$(call orfs,$(1)) run \
               RUN_SCRIPT=$(CURDIR)/flow/lib/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair,@true)

synth-%:
	$(call orfs,$*) synth

floorplan-%:
	$(call orfs,$*) floorplan

place-%:
	$(call orfs,$*) place

cts-%:
	$(call orfs,$*) cts

grt-%:
	$(call orfs,$*) $(call results,$*)/5_1_grt.odb
	$(call grt_repair,$*)

route-%: grt-%
	$(call orfs,$*) route

final-%:
	$(call orfs,$*) finish

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Views come from the routed partition. Each corner is written in a session
# of its own, because with several loaded every view gets the slow corner's
# clock to output.
VIEW_STAGE ?= 6_final

abstract-%:
	for corner in slow typical fast; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_STAGE=$(VIEW_STAGE) || exit 1; \
	done

views = $(call eco_results,$(1))/$(1).lef

$(call results,l2c_bank)/6_final.odb:
	$(call orfs,l2c_bank) finish

$(call results,l2c_walk)/6_final.odb:
	$(MAKE) grt-l2c_walk
	$(call orfs,l2c_walk) finish

$(call eco_results,l2c_bank)/6_final.odb: $(call results,l2c_bank)/6_final.odb
	$(MAKE) close-l2c_bank

$(call eco_results,l2c_walk)/6_final.odb: $(call results,l2c_walk)/6_final.odb
	$(MAKE) close-l2c_walk

$(call views,l2c_bank): $(call eco_results,l2c_bank)/6_final.odb
	$(MAKE) abstract-l2c_bank VARIANT=$(ECO_VARIANT)

$(call views,l2c_walk): $(call eco_results,l2c_walk)/6_final.odb
	$(MAKE) abstract-l2c_walk VARIANT=$(ECO_VARIANT)

# The reduced revision stitches its chains in the closed base's order, so
# each level waits for the base's closed database (make signoff first).
ifeq ($(VARIANT),reduced)
$(call results,l2c_bank)/6_final.odb: build/results/asap7/l2c_bank/eco/6_final.odb
$(call results,l2c_walk)/6_final.odb: build/results/asap7/l2c_walk/eco/6_final.odb
synth-l2c floorplan-l2c place-l2c cts-l2c route-l2c final-l2c: build/results/asap7/l2c/eco/6_final.odb
endif

ifneq ($(VARIANT),ci)
synth-l2c floorplan-l2c place-l2c cts-l2c route-l2c final-l2c: $(call views,l2c_bank) $(call views,l2c_walk)
endif

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: $(addprefix early-,$(LEVELS))

early-%:
	signoff run signoff/$*.toml --out build/signoff/$*.early \
	  --early $(firstword $(wildcard $(call results,$*)/3_place.odb) $(call results,$*)/1_2_yosys.v)

# The main partition through global placement, then its grid, macros,
# supply pins and constraints.
ci-place:
	$(call orfs,l2c_bank) $(call results,l2c_bank)/3_3_place_gp.odb
	DATABASE=$(call results,l2c_bank)/2_floorplan.odb openroad -exit -no_init \
	  -log build/logs/asap7/l2c_bank/$(VARIANT)/grid_checks.log flow/lib/grid_checks.tcl
	DATABASE=$(call results,l2c_bank)/3_3_place_gp.odb DEF=$(call results,l2c_bank)/3_3_place_gp.def \
	  openroad -exit -no_init -log build/logs/asap7/l2c_bank/$(VARIANT)/placed_checks.log flow/lib/placed_checks.tcl
	$(PYTHON_EXE) scripts/check_floorplan.py --level l2c_bank --variant $(VARIANT) --require-scan \
	  --def $(call results,l2c_bank)/3_3_place_gp.def --settings flow/l2c_bank/config.mk \
	  $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,$(BANK_LEFS))
	signoff run signoff/l2c_bank.toml --out build/signoff/l2c_bank.early \
	  --early $(call results,l2c_bank)/3_3_place_gp.odb

# Every landing: the sources, the bench, coverage and mutants of every level
# (from RTL freeze on), the main partition through global placement, each
# level's constraints early, and the own checks on their bad inputs. The top's early netlist is synthesized with the
# partitions as black boxes, so it needs no partition run.
ci:
	signoff run signoff/l2c.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/l2c.ci
	signoff run signoff/l2c_bank.toml --only mutants -j $(NUM_CORES) --out build/signoff/l2c_bank.mutants
	signoff run signoff/l2c_walk.toml --only mutants -j $(NUM_CORES) --out build/signoff/l2c_walk.mutants
	$(MAKE) ci-place
	$(MAKE) synth-l2c_walk
	signoff run signoff/l2c_walk.toml --out build/signoff/l2c_walk.early \
	  --early $(call results,l2c_walk)/1_2_yosys.v
	$(MAKE) early-netlist-l2c
	signoff run signoff/l2c.toml --out build/signoff/l2c.early \
	  --early build/results/asap7/l2c/ci/l2c_early.v
	bash scripts/test_check_floorplan.sh
	bash scripts/test_compare_pins.sh
	bash scripts/test_check_partition_ports.sh
	bash scripts/test_xcheck.sh
	bash scripts/xcheck.sh

# OpenSTA reads no parameters on a black-box instance, so the walk's
# instance is written without them; the partition is built with its default.
early-netlist-l2c:
	$(call orfs,l2c) VARIANT=ci FLOW_VARIANT=ci build/results/asap7/l2c/ci/1_2_yosys.v
	sed -E '/^  l2c_walk #\($$/,/^  \) u_walk \($$/c\  l2c_walk u_walk (' \
	  build/results/asap7/l2c/ci/1_2_yosys.v > build/results/asap7/l2c/ci/l2c_early.v

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------
# Floorplan targets, clock tree, SLVT share and chain lengths, shift through
# every chain, the top's ports that the partitions buffer, and timing flat
# across the hierarchy from sign-off's netlists and parasitics. A failing
# check does not stop the others.
KIT_LEFS  = asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
LEFS_l2c_bank = $(KIT_LEFS) fakeram_256x128.lef fakeram_256x64.lef
LEFS_l2c_walk = $(KIT_LEFS) fakeram7_128x64.lef fakeram7_64x28.lef
LEFS_l2c      = $(KIT_LEFS) fakeram_256x64.lef

layout-checks:
	status=0; \
	for level in $(LEVELS); do \
	  results=$(call eco_results,$$level); spef=$(call signoff_out,$$level)/parasitics; \
	  scripts/layout_report.tcl $$results/6_final.odb --slow-spef $$spef/SS.spef --fast-spef $$spef/FF.spef || status=1; \
	  scripts/scan_shift.sh $$level --variant $(ECO_VARIANT) || status=1; \
	done; \
	for level in l2c_bank l2c_walk; do \
	  $(PYTHON_EXE) scripts/check_floorplan.py --level $$level --require-scan --settings flow/$$level/config.mk \
	    --def $(call eco_results,$$level)/6_final.def $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,$(LEFS_l2c_bank) $(LEFS_l2c_walk)) || status=1; \
	done; \
	$(PYTHON_EXE) scripts/check_floorplan.py --level l2c --require-scan --settings flow/l2c/config.mk \
	  --def $(call eco_results,l2c)/6_final.def $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,$(LEFS_l2c)) \
	  --lef $(call views,l2c_bank) --lef $(call views,l2c_walk) || status=1; \
	$(PYTHON_EXE) scripts/check_partition_ports.py --top $(call signoff_out,l2c)/layout/final.v --clock clk --clock clk_reg \
	  $(foreach level,$(PARTITIONS),--partition $(level)=$(call signoff_out,$(level))/layout/final.v) || status=1; \
	scripts/flat_timing.tcl --signoff build/signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is built to GDS, closed by its ECO round and judged as soon as
# it is closed, so that under make -j2 a partition's sign-off runs beside
# the next level's build (the bank's took 57 minutes at r47). The top is
# judged after the partitions, because its check of its levels reads their
# runs. Each run's exit status is kept, a failing level does not stop the
# others, and make fails at the end. VARIANT=reduced builds and judges the
# reduced revision the same way.
SIGNOFF_FLAGS    ?=
SIGNOFF_JOBS     ?= 4
SIGNOFF_TOP_JOBS ?= 12
judged = build/signoff/$(1)$(if $(filter reduced,$(VARIANT)),-reduced).status

signoff: $(foreach level,$(LEVELS),$(call judged,$(level)))
	status=0; \
	for file in $^; do \
	  test "$$(cat $$file)" = 0 || { echo "signoff: $$file holds exit $$(cat $$file)"; status=1; }; \
	done; \
	$(MAKE) layout-checks || status=1; \
	exit $$status

$(call eco_results,l2c)/6_final.odb: $(call views,l2c_bank) $(call views,l2c_walk)
	$(MAKE) final-l2c
	$(MAKE) close-l2c

# The top's DRC alone took 96 minutes at 4 jobs (r51), and the top is
# judged last, with the machine to itself.
$(call judged,l2c_bank): LEVEL = l2c_bank
$(call judged,l2c_walk): LEVEL = l2c_walk
$(call judged,l2c):      LEVEL = l2c
$(call judged,l2c_bank): JOBS = $(SIGNOFF_JOBS)
$(call judged,l2c_walk): JOBS = $(SIGNOFF_JOBS)
$(call judged,l2c):      JOBS = $(SIGNOFF_TOP_JOBS)
$(call judged,l2c_bank): $(call eco_results,l2c_bank)/6_final.odb
$(call judged,l2c_walk): $(call eco_results,l2c_walk)/6_final.odb
$(call judged,l2c):      $(call eco_results,l2c)/6_final.odb $(call judged,l2c_bank) $(call judged,l2c_walk)

$(foreach level,$(LEVELS),$(call judged,$(level))):
	mkdir -p build/signoff
	signoff run $(call signoff_config,$(LEVEL)) $(call signoff_vars,$(LEVEL),$(ECO_VARIANT)) $(SIGNOFF_FLAGS) \
	  -j $(JOBS) --out $(call signoff_out,$(LEVEL)); echo $$? > $@

clean:
	rm -rf build/results build/logs build/objects build/reports

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# One round of setup and hold repair on the routed database of VARIANT, in
# the eco variant, then taken on to GDS. ECO_SPEF_SLOW and ECO_SPEF_FAST
# give the repair sign-off's parasitics in place of its own extraction.
# The top's eco variant reads the partitions' eco views, so run the
# partitions' ECO and abstract-% with VARIANT=eco before eco-l2c.
#
# close-LEVEL is what make signoff runs: sign-off's own parasitics of the
# routed database, then the ECO with each level's rounds. ECO_ROUNDS lists
# each round's moves, and a later round starts from the routed result of
# the one before and its extraction. The bank's round is threshold-voltage
# swaps alone, which keep every wire (run r39). The reduced bank's first
# round repairs hold as well, since its swaps left one scan input 1.9 ps
# short of hold at FF (run r45), and its routed result read -13.2 ps of
# setup, which a second round of swaps took to +15.2 ps (runs r55 and r58).
# The walk repairs setup on its scaled global routes (grt_repair.tcl), and
# its full rounds on the routed database read worse once routed than their
# estimates: 57 ps worse in run r56, -163.0 ps against -4.1 ps in r85 and
# -176.0 ps in r87. Its first round therefore repairs slew, capacitance and
# hold alone (none), and its second is threshold-voltage swaps at 10 ps,
# which keep every wire, so that the last repair reads the parasitics that
# its result keeps. Each entry is a round's
# moves, with its own setup margin after a colon where it has one. A
# round whose routed result meets setup and hold in its
# own extraction ends the rounds. A round that repairs setup and reads
# worse once routed than the round before it also ends them, and the
# earlier round's database is kept; a round of none or skew, which
# repairs hold, is kept whatever its setup.
ECO_FULL            = vt_swap,sizeup,swap,sizedown
ECO_ROUNDS_l2c_bank = $(if $(filter reduced,$(VARIANT)),$(ECO_FULL) vt_swap,vt_swap)
ECO_ROUNDS_l2c_walk = none vt_swap:10
ECO_ROUNDS_l2c      = $(ECO_FULL)
ECO_MARGIN_l2c_bank =
ECO_MARGIN_l2c_walk = 60
ECO_MARGIN_l2c      =
ECO_REPAIR_DESIGN_l2c = 0
# The walk's and the top's rounds read the project's SDC again at the mean
# clock arrival on sign-off's parasitics (flow/lib/eco.tcl). The top's hold
# repair keeps 8 ps: r66's round read 18.7 ps worse once routed than its
# estimate at the req_data inputs, 9.4 ps of it from the reference pin, and
# at 15 ps r68's round found 2,672 endpoints under the margin and added
# 2,731 hold buffers, which its reroute took 5,943 nets to carry.
ECO_SOURCE_SDC_l2c      = 1
ECO_SOURCE_SDC_l2c_walk = 1
ECO_HOLD_MARGIN_l2c     = 8

signoff_config = signoff/$(1)$(if $(filter reduced,$(VARIANT)),_reduced).toml
signoff_vars   = -D variant=$(2) $(if $(filter l2c,$(1)),-D partitions=$(PARTITION_VARIANT))
routed_out     = build/signoff/$(1).$(VARIANT)-routed

close-%:
	signoff run $(call signoff_config,$*) $(call signoff_vars,$*,$(VARIANT)) \
	  --only parasitics -j $(NUM_CORES) --out $(call routed_out,$*)
	$(MAKE) eco-$* ECO_ROUNDS='$(ECO_ROUNDS_$*)' ECO_SETUP_MARGIN=$(ECO_MARGIN_$*) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN_$*) \
	  ECO_SOURCE_SDC=$(ECO_SOURCE_SDC_$*) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$*) \
	  ECO_SPEF_SLOW=$(CURDIR)/$(call routed_out,$*)/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(call routed_out,$*)/parasitics/FF.spef

eco-%:
	@test -f $(call results,$*)/5_route.odb || \
	  { echo "eco-$*: no routed database $(call results,$*)/5_route.odb, run route-$* first" >&2; exit 1; }
	mkdir -p $(call eco_results,$*)
	rm -f $(call eco_results,$*)/5_* $(call eco_results,$*)/6_*
	cp $(call results,$*)/5_route.odb $(call results,$*)/5_route.sdc $(call eco_results,$*)/
	round=0; slow=$(ECO_SPEF_SLOW); fast=$(ECO_SPEF_FAST); best=; \
	for spec in $(or $(ECO_ROUNDS),$(ECO_SEQUENCE),$(ECO_FULL)); do \
	  round=$$((round + 1)); dir=$(call eco_results,$*); \
	  sequence=$${spec%%:*}; margin=$(ECO_SETUP_MARGIN); \
	  case $$spec in *:*) margin=$${spec#*:} ;; esac; \
	  if [ $$round -gt 1 ]; then \
	    mv $$dir/5_4_eco_after.spef $$dir/5_4_eco_round$$((round - 1)).spef; \
	    cp $$dir/5_route.odb $$dir/5_route_round$$((round - 1)).odb; \
	    slow=$(CURDIR)/$$dir/5_4_eco_round$$((round - 1)).spef; fast=$$slow; \
	  fi; \
	  rm -f $$dir/5_4_eco_placed.odb $$dir/5_4_eco_cleared.txt $$dir/5_4_eco_stops.txt; \
	  $(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    ECO_SEQUENCE=$$sequence ECO_SETUP_MARGIN=$$margin ECO_SPEF_SLOW=$$slow ECO_SPEF_FAST=$$fast || exit 1; \
	  $(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$round \
	    ECO_DRIVER=1 || exit 1; \
	  log=build/logs/asap7/$*/$(ECO_VARIANT)/5_4_eco_route_$$round.log; \
	  grep -q '^eco: after: setup' $$log || log=build/logs/asap7/$*/$(ECO_VARIANT)/5_4_eco_$$round.log; \
	  if grep -q 'eco: after: setup [0-9.]* ps worst, 0 endpoints failing; hold [0-9.]* ps worst, 0 endpoints failing' $$log; then \
	    echo "eco-$*: round $$round meets setup and hold once routed, the later rounds are left out"; break; \
	  fi; \
	  setup=$$(sed -n 's/^eco: after: setup \(-*[0-9.]*\) ps worst.*/\1/p' $$log | tail -1); \
	  test -n "$$setup" || { echo "eco-$*: no routed setup figure in $$log" >&2; exit 1; }; \
	  if [ "$$sequence" != none ] && [ "$$sequence" != skew ] && [ -n "$$best" ] && awk "BEGIN { exit !($$setup < $$best) }"; then \
	    cp $$dir/5_route_round$$((round - 1)).odb $$dir/5_route.odb; \
	    echo "eco-$*: round $$round reads $$setup ps routed against $$best ps before it, so the database of round $$((round - 1)) is kept"; break; \
	  fi; \
	  best=$$setup; \
	done
	$(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) do-finish
	$(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view of a level comes from the database that sign-off judged in
# VARIANT and from sign-off's own parasitics and netlist. Each corner's
# Liberty and each mode's SDC is written in a session of its own. The views
# land in build/handoff/VARIANT, and the manifest in handoff/VARIANT with
# copies of the LEF, Liberty and SDC. HANDOFF_RUNS and HANDOFF_COMMITS name
# each level's run and its commit (l2c_bank=r26 ...) for the manifest.
.PHONY: handoff release

HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_MODES   = func shift
HANDOFF_RUNS    ?=
HANDOFF_COMMITS ?=

signoff_out = build/signoff/$(1)$(if $(filter reduced,$(VARIANT)),-reduced)
handoff_dir = $(CURDIR)/build/handoff/$(VARIANT)/$(1)
handoff_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/handoff.tcl \
                HANDOFF_DATABASE=$(CURDIR)/$(call eco_results,$(1))/6_final.odb HANDOFF_DIR=$(call handoff_dir,$(1))

handoff: $(addprefix handoff-,$(LEVELS))
	$(PYTHON_EXE) scripts/handoff_manifest.py --variant $(VARIANT) --views build/handoff/$(VARIANT) \
	  --out handoff/$(VARIANT) --runs '$(HANDOFF_RUNS)' --commits '$(HANDOFF_COMMITS)' \
	  $(foreach level,$(LEVELS),--level $(level):$(call eco_results,$(level)):$(call signoff_out,$(level)))
ifeq ($(VARIANT),reduced)
	$(PYTHON_EXE) scripts/compare_pins.py --base build/results/asap7/l2c/eco/6_final.def \
	  --revision $(call eco_results,l2c)/6_final.def --strip-fraction 0.05 --table handoff/reduced/l2c_pins.csv
endif

handoff-%:
	@test -f $(call eco_results,$*)/6_final.odb || { echo "handoff-$*: no database $(call eco_results,$*)/6_final.odb" >&2; exit 1; }
	@test -f $(call signoff_out,$*)/parasitics/SS.spef || { echo "handoff-$*: no sign-off parasitics in $(call signoff_out,$*)" >&2; exit 1; }
	rm -rf $(call handoff_dir,$*)
	mkdir -p $(call handoff_dir,$*)
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(CURDIR)/$(call signoff_out,$*)/parasitics/$${pair##*:}.spef; \
	  $(call handoff_run,$*) RUN_LOG_NAME_STEM=handoff_$$corner CORNERS=$$corner HANDOFF_SPEF=$$spef || exit 1; \
	  cp $$spef $(call handoff_dir,$*)/$*_$$corner.spef; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,$*) RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow HANDOFF_MODE=$$mode \
	    HANDOFF_SPEF=$(CURDIR)/$(call signoff_out,$*)/parasitics/SS.spef || exit 1; \
	done
	cp $(call eco_results,$*)/6_final.gds $(call handoff_dir,$*)/$*.gds
	cp $(call signoff_out,$*)/layout/final.v $(call handoff_dir,$*)/$*.v

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Both revisions built, closed and judged against the release bars, the base
# first because the reduced revision's chains and frozen netlist come from
# it. A failing revision does not stop the other, and make fails at the end.
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) signoff VARIANT=reduced SIGNOFF_FLAGS=--release || status=1; \
	exit $$status
