# Quoll-SVD flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := build/flow
# Thread counts are fixed, because a stage repeats exactly only at the
# same count. The stages up to placement run on four threads, the tree,
# global routing and final stages on eight, and detailed routing and the
# ECO, which run alone, on all fifteen cores of the build machine.
FLOW_THREADS := 4
FLOW_ROUTE_THREADS := 8
FLOW_DETAIL_ROUTE_THREADS := 15
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC := flow/constraints/quoll_svd_func.sdc
FLOW_SHIFT_SDC := flow/constraints/quoll_svd_scan_shift.sdc
FLOW_STAMP := flow/scripts/stamp.sh
FLOW_TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# Synthesis reads only the clock period from the SDC.
FLOW_PERIOD := $(shell sed -nE 's/^set clk_period ([0-9.]+).*/\1/p' $(FLOW_SDC))

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin and must never be mapped.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
  FLOW_VARIANT=$(1) \
  NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(addprefix $(CURDIR)/$(FLOW_DIR)/rtl/,$(notdir $(FLOW_RTL)))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(2)
FLOW_ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/quoll_svd/$(1)
FLOW_ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/asap7/quoll_svd/$(1)
FLOW_ORFS_LOGS = $(FLOW_DIR)/orfs/logs/asap7/quoll_svd/$(1)

FLOW_OPENROAD = FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) \
  FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
  openroad -threads $(or $(2),$(FLOW_THREADS)) -no_init -no_splash -exit \
  -log $(FLOW_DIR)/logs/$(1).log flow/scripts/$(1).tcl \
  && flow/scripts/check_log.sh $(FLOW_DIR)/logs/$(1).log

FLOW_COMMON := flow/scripts/load.tcl $(FLOW_SDC)

.PHONY: flow flow-synth flow-synth-hier flow-floorplan flow-pdn flow-scan \
  flow-sources flow-place flow-cts-tree flow-cts flow-grt flow-route flow-eco-repair flow-eco flow-eco-slew flow-eco-vt flow-final flow-gds flow-views flow-views-check flow-check-overflow flow-check-overflow-grt flow-check-overflow-slew flow-check-overflow-bad flow-check-final flow-check-clocks flow-check-clocks-bad flow-check-clocks-tree flow-regions flow-check flow-check-bad-pin flow-check-bad-outline flow-check-bad-keepout flow-check-bad-chain flow-check-ir flow-check-ir-bad flow-early flow-clean \
  check-floorplan early FORCE

flow: flow-check flow-regions flow-early
check-floorplan: flow-check
early: flow-early

# synthesis
# Synthesis reads copies of the RTL without its immediate assertions.
$(FLOW_DIR)/synth.key: FORCE
	@STAMP_TEXT="$(FLOW_RTL) $(FLOW_DONT_USE) $(FLOW_TOOLS) period $(FLOW_PERIOD)" $(FLOW_STAMP) $@ \
	  $(FLOW_RTL) flow/config.mk flow/scripts/synth.tcl flow/scripts/strip_assertions.tcl

$(FLOW_DIR)/rtl/stripped: $(FLOW_DIR)/synth.key
	rm -rf $(FLOW_DIR)/rtl
	tclsh flow/scripts/strip_assertions.tcl $(FLOW_DIR)/rtl $(FLOW_RTL)
	touch $@

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.key $(FLOW_DIR)/rtl/stripped
	rm -rf $(FLOW_DIR)/orfs/*/asap7/quoll_svd/flat
	$(call FLOW_ORFS,flat,do-yosys-canonicalize do-yosys)
	cp $(call FLOW_ORFS_RESULTS,flat)/1_2_yosys.v $@
	cp $(call FLOW_ORFS_REPORTS,flat)/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	cp $(call FLOW_ORFS_REPORTS,flat)/synchronizer_flops.txt $(FLOW_DIR)/synchronizer_flops.txt

flow-synth: $(FLOW_DIR)/synth.v

# hierarchical trial synthesis for the unit areas
$(FLOW_DIR)/synth_hier.key: $(FLOW_DIR)/synth.key FORCE
	@$(FLOW_STAMP) $@ $<

$(FLOW_DIR)/synth_hier_stat.txt: $(FLOW_DIR)/synth_hier.key $(FLOW_DIR)/rtl/stripped
	rm -rf $(FLOW_DIR)/orfs/*/asap7/quoll_svd/hier
	$(call FLOW_ORFS,hier,SYNTH_HIERARCHICAL=1 do-yosys-canonicalize do-yosys)
	cp $(call FLOW_ORFS_REPORTS,hier)/synth_stat.txt $@

$(FLOW_DIR)/unit_areas.key: $(FLOW_DIR)/synth_hier.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/unit_areas.tcl

$(FLOW_DIR)/unit_areas.txt: $(FLOW_DIR)/unit_areas.key $(FLOW_DIR)/synth_hier_stat.txt
	tclsh flow/scripts/unit_areas.tcl $(FLOW_DIR)/synth_hier_stat.txt quoll_svd $@

flow-synth-hier: $(FLOW_DIR)/unit_areas.txt

# floorplan
$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth.key FORCE
	@$(FLOW_STAMP) $@ $< $(FLOW_COMMON) flow/scripts/floorplan.tcl flow/quoll_svd.pins \
	  flow/scripts/check_log.sh

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key $(FLOW_DIR)/synth.v
	@mkdir -p $(FLOW_DIR)/logs
	$(call FLOW_OPENROAD,floorplan)

flow-floorplan: $(FLOW_DIR)/floorplan.odb

# power grid
$(FLOW_DIR)/pdn.key: $(FLOW_DIR)/floorplan.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/pdn.tcl

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.key $(FLOW_DIR)/floorplan.odb
	$(call FLOW_OPENROAD,pdn)

flow-pdn: $(FLOW_DIR)/pdn.odb

# Write the grid's feed points into the sign-off configuration. Run it after
# a change of the outline or the grid, and commit the configuration.
flow-sources: $(FLOW_DIR)/pdn.odb
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit flow/scripts/power_sources.tcl

# scan flops and clock-gate test enables
$(FLOW_DIR)/scan.key: $(FLOW_DIR)/pdn.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/scan.tcl

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.key $(FLOW_DIR)/pdn.odb
	$(call FLOW_OPENROAD,scan)

flow-scan: $(FLOW_DIR)/scan.odb

# placement
$(FLOW_DIR)/place.key: $(FLOW_DIR)/scan.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/place.tcl flow/scripts/ports.tcl

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key $(FLOW_DIR)/scan.odb
	$(call FLOW_OPENROAD,place)

flow-place: $(FLOW_DIR)/place.odb

# scan chains
.PHONY: flow-stitch scan-sim scan-sim-cts scan-sim-final scan-sim-bad

$(FLOW_DIR)/stitch.key: $(FLOW_DIR)/place.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/scan_chains.tcl

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stitch.key $(FLOW_DIR)/place.odb
	$(call FLOW_OPENROAD,scan_chains)

flow-stitch: $(FLOW_DIR)/stitch.odb

# scan shift simulation of the stitched netlist
scan-sim: $(FLOW_DIR)/stitch.odb
	tests/scan/run.sh $(FLOW_DIR)/stitch.v $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_sim

# scan shift simulation of the chains as ordered on the trees
scan-sim-cts: $(FLOW_DIR)/cts.odb
	tests/scan/run.sh $(FLOW_DIR)/cts.v $(FLOW_DIR)/scan_chains_cts.txt $(FLOW_DIR)/scan_sim_cts

# scan shift simulation of the routed netlist
scan-sim-final: $(FLOW_DIR)/final.odb
	tests/scan/run.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains_cts.txt $(FLOW_DIR)/scan_sim_final

# The simulation must reject a chain 3 that skips a flop, through the
# unknown value that arrives early, and a chain 3 that carries chain 4's
# pattern, through the compared bits.
scan-sim-bad: $(FLOW_DIR)/stitch.odb
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit \
	  tests/cases/scan_broken_chain/make_broken.tcl
	@for check in "skipped_flop|before the first bit can arrive" "crossed_chains|, expected [01]$$"; do \
	  netlist=$${check%%|*}; message=$${check#*|}; \
	  tests/scan/run.sh $(FLOW_DIR)/bad/$$netlist.v $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_sim_$$netlist; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "^SCAN FAIL chain 3 bit .*$$message" $(FLOW_DIR)/scan_sim_$$netlist/shift.log; then \
	    echo "error: the shift simulation did not reject $$netlist.v"; exit 1; \
	  fi; \
	  echo "the shift simulation rejected $$netlist.v"; \
	done

# region density at the start and after placement
$(FLOW_DIR)/regions.key: $(FLOW_DIR)/place.key $(FLOW_DIR)/unit_areas.key FORCE
	@$(FLOW_STAMP) $@ $(FLOW_DIR)/place.key $(FLOW_DIR)/unit_areas.key flow/scripts/regions.tcl

$(FLOW_DIR)/reports/regions.rpt: $(FLOW_DIR)/regions.key $(FLOW_DIR)/place.odb $(FLOW_DIR)/unit_areas.txt
	REGIONS_START=$(FLOW_DIR)/scan.odb REGIONS_DB=$(FLOW_DIR)/place.odb \
	  REGIONS_UNITS=$(FLOW_DIR)/unit_areas.txt REGIONS_REPORT=$@ \
	  openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/regions.log flow/scripts/regions.tcl

flow-regions: $(FLOW_DIR)/reports/regions.rpt

# floorplan and scan targets
# The check reads the stitched database and an abstract written from it.
FLOW_CHECK = CHECK_START=$(FLOW_DIR)/scan.odb CHECK_PLACED=$(1) CHECK_ABSTRACT=$(2) \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
FLOW_ABSTRACT = @mkdir -p $(FLOW_DIR)/logs; \
  FLOW_DIR=$(FLOW_DIR) ABSTRACT_DB=$(1) ABSTRACT_DIR=$(2) openroad -no_init -no_splash -exit \
  -log $(FLOW_DIR)/logs/abstract_$(notdir $(2)).log flow/scripts/abstract.tcl

$(FLOW_DIR)/check.key: $(FLOW_DIR)/stitch.key FORCE
	@$(FLOW_STAMP) $@ $< scripts/check_floorplan.tcl flow/scripts/abstract.tcl flow/quoll_svd.pins

$(FLOW_DIR)/check.pass: $(FLOW_DIR)/check.key $(FLOW_DIR)/stitch.odb
	rm -f $@
	$(call FLOW_ABSTRACT,$(FLOW_DIR)/stitch.odb,$(FLOW_DIR)/check)
	$(call FLOW_CHECK,$(FLOW_DIR)/stitch.odb,$(FLOW_DIR)/check/quoll_svd.lef) \
	  > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/check_floorplan.log; exit $$status
	cp $(FLOW_DIR)/check.key $@

flow-check: $(FLOW_DIR)/check.pass

# Run the check on a bad input, which it must reject with the named result.
FLOW_CHECK_BAD = $(call FLOW_CHECK,$(1),$(2)) > $(FLOW_DIR)/logs/check_floorplan_$(3).log 2>&1; \
  status=$$?; cat $(FLOW_DIR)/logs/check_floorplan_$(3).log; \
  for result in $(4); do \
    if [ $$status -eq 0 ] || ! grep -q "^FAIL $$result" $(FLOW_DIR)/logs/check_floorplan_$(3).log; then \
      echo "error: check_floorplan did not reject $(3) with FAIL $$result"; exit 1; \
    fi; \
  done; echo "check_floorplan rejected $(3)"

# The check must reject a stitched database with one pin on the wrong edge.
flow-check-bad-pin: $(FLOW_DIR)/check.pass
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit \
	  tests/cases/floorplan_moved_pin/make_bad.tcl
	$(call FLOW_CHECK_BAD,$(FLOW_DIR)/bad/moved_pin.odb,$(FLOW_DIR)/check/quoll_svd.lef,moved_pin,pin_sides)

# The check must reject a start database whose outline grew by a row step.
flow-check-bad-outline: $(FLOW_DIR)/check.pass
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit \
	  tests/cases/floorplan_outline/make_bad.tcl
	CHECK_START=$(FLOW_DIR)/bad/grown_outline.odb CHECK_PLACED=$(FLOW_DIR)/stitch.odb \
	  CHECK_ABSTRACT=$(FLOW_DIR)/check/quoll_svd.lef \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan_bad_outline.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/check_floorplan_bad_outline.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL outline" $(FLOW_DIR)/logs/check_floorplan_bad_outline.log; then \
	    echo "error: check_floorplan did not reject the grown outline"; exit 1; \
	  fi; echo "check_floorplan rejected the grown outline"

# The check must reject a keep-out that is obstructed on M1 to M4 only,
# with a grid strap and a signal wire across it, and its abstract.
flow-check-bad-keepout: $(FLOW_DIR)/check.pass
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit \
	  tests/cases/keepout_crossing/make_bad.tcl
	$(call FLOW_ABSTRACT,$(FLOW_DIR)/bad/keepout_crossing.odb,$(FLOW_DIR)/bad/keepout_crossing)
	$(call FLOW_CHECK_BAD,$(FLOW_DIR)/bad/keepout_crossing.odb,$(FLOW_DIR)/bad/keepout_crossing/quoll_svd.lef,keepout_crossing,keepout_routing keepout_shapes keepout_abstract)
	@for name in "VDD grid M6" "keepout_probe wire M5"; do \
	  if ! grep -q "^FAIL keepout_shapes:.*$$name" $(FLOW_DIR)/logs/check_floorplan_keepout_crossing.log; then \
	    echo "error: check_floorplan did not name $$name over the keep-out"; exit 1; \
	  fi; \
	done

# The check must reject a stitched database with one chain cut off its
# scan_in port.
flow-check-bad-chain: $(FLOW_DIR)/check.pass
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit \
	  tests/cases/scan_missing_chain/make_bad.tcl
	$(call FLOW_CHECK_BAD,$(FLOW_DIR)/bad/missing_chain.odb,$(FLOW_DIR)/check/quoll_svd.lef,missing_chain,scan_chains)

# static IR drop on the placed database
# The analysis takes each instance's power from a sign-off power table and
# scales the standard cells to its total, so that the grid can be sized
# before routing.
IR_POWER ?= build/signoff/power/instances.tsv

flow-check-ir: $(FLOW_DIR)/place.odb
	IR_DB=$(FLOW_DIR)/place.odb IR_POWER=$(IR_POWER) \
	  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/ir_check.log flow/scripts/ir_check.tcl

# The analysis must fail on a grid with every second M6 strap removed.
flow-check-ir-bad: $(FLOW_DIR)/place.odb
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit \
	  tests/cases/ir_stripped_straps/make_bad.tcl
	IR_DB=$(FLOW_DIR)/bad/ir_stripped.odb IR_POWER=$(IR_POWER) \
	  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit flow/scripts/ir_check.tcl \
	  > $(FLOW_DIR)/logs/ir_check_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ir_drop|^ir_check' $(FLOW_DIR)/logs/ir_check_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL ir_drop" $(FLOW_DIR)/logs/ir_check_bad.log; then \
	    echo "error: the IR analysis passed a grid with straps removed"; exit 1; \
	  fi; echo "the IR analysis rejected the grid with straps removed"

# The check must fail on a route with 90% of the tracks taken away.
flow-check-overflow-bad: $(FLOW_DIR)/grt.odb
	mkdir -p $(FLOW_DIR)/bad
	FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) openroad -threads $(FLOW_ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/overflow_bad.log tests/cases/overflow_central/make_bad.tcl
	CHECK_DB=$(FLOW_DIR)/bad/congested.odb CHECK_LOG=$(FLOW_DIR)/logs/overflow_bad.log \
	  CHECK_CONGESTION=$(FLOW_DIR)/bad/congested.rpt \
	  openroad -no_init -no_splash -exit scripts/check_overflow.tcl \
	  > $(FLOW_DIR)/logs/check_overflow_bad.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/check_overflow_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL central_overflow" $(FLOW_DIR)/logs/check_overflow_bad.log; then \
	    echo "error: the overflow check passed a congested route"; exit 1; \
	  fi; echo "the overflow check rejected the congested route"

# floorplan, scan and Vt targets on the final database and its abstract
flow-check-final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/views/quoll_svd.lef
	$(call FLOW_CHECK,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/views/quoll_svd.lef) \
	  > $(FLOW_DIR)/logs/check_final.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/check_final.log; exit $$status

# clock trees against the plan, on the routed parasitics
flow-check-clocks: $(FLOW_DIR)/final.odb
	FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) \
	  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/check_clock_trees.log scripts/check_clock_trees.tcl

# The check must reject a tree with an SRAM clock pin and a clock gate
# made late.
flow-check-clocks-bad: $(FLOW_DIR)/grt.odb
	FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/clock_tree_bad.log tests/cases/clock_tree_bad/make_bad_tree.tcl
	CLOCK_CHECK_STAGE=clock_tree_bad FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) \
	  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit scripts/check_clock_trees.tcl \
	  > $(FLOW_DIR)/logs/check_clock_trees_bad.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/check_clock_trees_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL skew_clk" $(FLOW_DIR)/logs/check_clock_trees_bad.log; then \
	    echo "error: the clock-tree check passed a tree with late branches"; exit 1; \
	  fi; echo "the clock-tree check rejected the tree with late branches"

# clock trees against the plan at the tree stage, on placement parasitics
flow-check-clocks-tree: $(FLOW_DIR)/cts_tree.odb
	CLOCK_CHECK_STAGE=cts_tree FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) \
	  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/check_clock_trees_tree.log scripts/check_clock_trees.tcl

# early sign-off on the placed database
flow-early: $(FLOW_DIR)/place.odb
	signoff run signoff/quoll_svd.toml --early $(FLOW_DIR)/place.odb --out build/signoff_early

# clock trees
$(FLOW_DIR)/cts_tree.key: $(FLOW_DIR)/stitch.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/cts.tcl flow/scripts/clock_sinks.tcl flow/scripts/clock_typical.tcl \
	  flow/scripts/ports.tcl

$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/cts_tree.key $(FLOW_DIR)/stitch.odb
	$(call FLOW_OPENROAD,cts,$(FLOW_ROUTE_THREADS))

flow-cts-tree: $(FLOW_DIR)/cts_tree.odb

# scan order and timing repair on the trees
# The flow times shift from constraints of its own, with scan_en and
# test_mode free, because a clock gate whose SE is held at 1 passes no
# rising edge in the timer.
$(FLOW_DIR)/cts.key: $(FLOW_DIR)/cts_tree.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/cts_repair.tcl flow/scripts/modes.tcl flow/scripts/scan_reorder.tcl flow/scripts/ports.tcl \
	  flow/constraints/quoll_svd_flow_shift.sdc

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key $(FLOW_DIR)/cts_tree.odb
	$(call FLOW_OPENROAD,cts_repair,$(FLOW_ROUTE_THREADS))

flow-cts: $(FLOW_DIR)/cts.odb

# global routing and the overflow of the central network
$(FLOW_DIR)/grt.key: $(FLOW_DIR)/cts.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/grt.tcl flow/scripts/ports.tcl flow/scripts/rail_feed.tcl

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.key $(FLOW_DIR)/cts.odb
	$(call FLOW_OPENROAD,grt,$(FLOW_ROUTE_THREADS))

flow-grt: $(FLOW_DIR)/grt.odb

# detailed routing and filler
$(FLOW_DIR)/route.key: $(FLOW_DIR)/grt.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/route.tcl flow/scripts/drt_windows.tcl

# Memory and swap together, in GB of 10^9 bytes. With windows of 15 gcells
# (drt_windows.tcl) the slew repair's session held the most, 42.0 GB
# resident, and the route stage 31.5 GB (runs/route_memory.rst); the limit
# leaves 4 GB above the highest for the system.
FLOW_ROUTE_MEMORY_GB := 46
FLOW_CHECK_MEMORY = @total=$$(awk '/^(MemTotal|SwapTotal):/ {sum += $$2} END {print int(sum * 1024 / 1e9)}' /proc/meminfo); \
  if [ $$total -lt $(FLOW_ROUTE_MEMORY_GB) ]; then \
    echo "error: detailed routing needs $(FLOW_ROUTE_MEMORY_GB) GB of memory and swap, this machine has $$total GB (see README.md)"; \
    exit 1; \
  fi

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key $(FLOW_DIR)/grt.odb
	$(FLOW_CHECK_MEMORY)
	$(call FLOW_OPENROAD,route,$(FLOW_DETAIL_ROUTE_THREADS))

flow-route: $(FLOW_DIR)/route.odb

# timing ECO on the routed database
# eco.tcl repairs on the route's extracted parasitics and feeds the rails
# (eco_repair.odb); eco_route.tcl routes every net again (eco.odb). The
# route can so be run again without the repairs.
$(FLOW_DIR)/eco_repair.key: $(FLOW_DIR)/route.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/eco.tcl flow/constraints/quoll_svd_flow_shift.sdc \
	  flow/scripts/ports.tcl flow/scripts/clock_sinks.tcl flow/scripts/clock_tune.tcl \
	  flow/scripts/hold_cells.tcl flow/scripts/rail_feed.tcl flow/scripts/modes.tcl

$(FLOW_DIR)/eco_repair.odb: $(FLOW_DIR)/eco_repair.key $(FLOW_DIR)/route.odb
	$(call FLOW_OPENROAD,eco,$(FLOW_DETAIL_ROUTE_THREADS))

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/eco_repair.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/eco_route.tcl flow/scripts/drt_windows.tcl

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.key $(FLOW_DIR)/eco_repair.odb
	$(FLOW_CHECK_MEMORY)
	$(call FLOW_OPENROAD,eco_route,$(FLOW_DETAIL_ROUTE_THREADS))

flow-eco-repair: $(FLOW_DIR)/eco_repair.odb

flow-eco: $(FLOW_DIR)/eco.odb

# slew, capacitance and fanout repair on the reroute's extraction, with an
# incremental route of the nets that it changes
$(FLOW_DIR)/eco_slew.key: $(FLOW_DIR)/eco.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/eco_slew.tcl flow/scripts/drt_windows.tcl flow/scripts/ports.tcl flow/scripts/modes.tcl \
	  flow/constraints/quoll_svd_flow_shift.sdc

$(FLOW_DIR)/eco_slew.odb: $(FLOW_DIR)/eco_slew.key $(FLOW_DIR)/eco.odb
	$(FLOW_CHECK_MEMORY)
	$(call FLOW_OPENROAD,eco_slew,$(FLOW_DETAIL_ROUTE_THREADS))

flow-eco-slew: $(FLOW_DIR)/eco_slew.odb

# setup margin by Vt swaps on the slew repair's extraction, with no reroute
$(FLOW_DIR)/eco_vt.key: $(FLOW_DIR)/eco_slew.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/eco_vt.tcl flow/scripts/vt_swap.tcl flow/scripts/modes.tcl \
	  flow/constraints/quoll_svd_flow_shift.sdc

$(FLOW_DIR)/eco_vt.odb: $(FLOW_DIR)/eco_vt.key $(FLOW_DIR)/eco_slew.odb
	$(call FLOW_OPENROAD,eco_vt,$(FLOW_ROUTE_THREADS))

flow-eco-vt: $(FLOW_DIR)/eco_vt.odb

# final database, netlist, DEF, SPEF and reports
$(FLOW_DIR)/final.key: $(FLOW_DIR)/eco_vt.key FORCE
	@$(FLOW_STAMP) $@ $< flow/scripts/final.tcl

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key $(FLOW_DIR)/eco_vt.odb
	$(call FLOW_OPENROAD,final,$(FLOW_ROUTE_THREADS))

flow-final: $(FLOW_DIR)/final.odb

# GDS
# The flow's own merge streams the DEF with the kit's cell layouts. The
# SRAM models have no layout, so their cells stay empty.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	rm -rf $(call FLOW_ORFS_RESULTS,final)
	mkdir -p $(call FLOW_ORFS_RESULTS,final) $(call FLOW_ORFS_LOGS,final)
	cp $(FLOW_DIR)/final.def $(call FLOW_ORFS_RESULTS,final)/6_final.def
	$(call FLOW_ORFS,final,GDS_ALLOW_EMPTY=fake.* do-gds)
	cp $(call FLOW_ORFS_RESULTS,final)/6_final.gds $@

flow-gds: $(FLOW_DIR)/final.gds

# hand-off views
# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast model gets the slow clock-to-output.
FLOW_VIEW = VIEW_CORNER=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) \
  FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
  -log $(FLOW_DIR)/logs/views_$(1).log flow/scripts/views.tcl \
  && flow/scripts/check_log.sh $(FLOW_DIR)/logs/views_$(1).log

$(FLOW_DIR)/views/quoll_svd_slow.lib: $(FLOW_DIR)/final.gds flow/scripts/views.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	$(call FLOW_VIEW,slow)

$(FLOW_DIR)/views/quoll_svd_fast.lib: $(FLOW_DIR)/views/quoll_svd_slow.lib
	$(call FLOW_VIEW,fast)

$(FLOW_DIR)/views/quoll_svd.lef: $(FLOW_DIR)/final.odb flow/scripts/abstract.tcl
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/abstract.log flow/scripts/abstract.tcl

flow-views: $(FLOW_DIR)/views/quoll_svd_slow.lib $(FLOW_DIR)/views/quoll_svd_fast.lib \
  $(FLOW_DIR)/views/quoll_svd.lef

# Read each view back with the tool that consumes it.
flow-views-check: flow-views
	klayout -b -r tests/cases/views_readback/gds.py -rd gds=$(FLOW_DIR)/views/quoll_svd.gds
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(FLOW_DIR)/views FLOW_HOME=$(FLOW_HOME) \
	    openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	    -log $(FLOW_DIR)/logs/readback_partition_$$corner.log tests/cases/views_readback/partition.tcl \
	    || exit 1; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(FLOW_DIR)/views FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit \
	    -log $(FLOW_DIR)/logs/readback_top_$$corner.log tests/cases/views_readback/top.tcl \
	    || exit 1; \
	done

# central-network overflow
# The detailed route of the ECO's reroute follows two global routes: the
# global-routing stage's guides for every net that the ECO left alone, and
# the ECO's own global route for the nets it changed, which it routes beside
# the route stage's wires before it removes them. The slew repair's route
# adds a third for the nets that it changes. All three are judged.
flow-check-overflow: $(FLOW_DIR)/eco.odb flow-check-overflow-grt flow-check-overflow-slew
	CHECK_DB=$(FLOW_DIR)/eco.odb CHECK_LOG=$(FLOW_DIR)/logs/eco_route.log \
	  CHECK_CONGESTION=$(FLOW_DIR)/reports/eco_congestion.rpt \
	  openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/check_overflow.log scripts/check_overflow.tcl

# The slew repair routes the nets that it changes globally once more, in
# one round or two (eco_slew.tcl); the last round's table and report are
# judged, as the log's last table is that round's.
flow-check-overflow-slew: $(FLOW_DIR)/eco_slew.odb
	report=$$(ls $(FLOW_DIR)/reports/eco_slew_congestion_*.rpt 2>/dev/null | sort -V | tail -n 1); \
	CHECK_DB=$(FLOW_DIR)/eco_slew.odb CHECK_LOG=$(FLOW_DIR)/logs/eco_slew.log \
	  CHECK_CONGESTION=$${report:-$(FLOW_DIR)/reports/eco_slew_congestion_1.rpt} \
	  openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/check_overflow_slew.log scripts/check_overflow.tcl

flow-check-overflow-grt: $(FLOW_DIR)/grt.odb
	CHECK_DB=$(FLOW_DIR)/grt.odb CHECK_LOG=$(FLOW_DIR)/logs/grt.log \
	  CHECK_CONGESTION=$(FLOW_DIR)/reports/grt_congestion_design.rpt \
	  openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/check_overflow_grt.log scripts/check_overflow.tcl

flow-clean:
	rm -rf $(FLOW_DIR)

FORCE:
