SC_LIB_FAST := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RCX_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export SC_LIB_FAST RCX_RULES_MAX

CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES := func shift capture
HANDOFF := $(RESULTS)/handoff
ECO_PARASITICS := $(RESULTS)/eco_parasitics
CLOCK_CHECK := $(RESULTS)/clock_tree
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(SC_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds

# stream from the DEF, with the kit's cell and ring layouts merged in
stream = klayout -zz -rd def_path=$(RESULTS)/$(1).def -rd gds_path=$(RESULTS)/$(1).gds -rd top_name=ctu -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd cells_gds="$(CELL_GDS)" -rd image_path=$(RESULTS)/$(2) -r flow/gds.py

.PHONY: cts grt route finish gds eco views layout-picture check-clock-tree check-clock-tree-negative check-clock-estimate

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb flow/cts.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS) $(SC_LIB_FAST),$(RESULTS)/4_cts.odb,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb flow/grt.tcl flow/corners.tcl flow/repeaters.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/5_1_grt.odb,$(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb flow/route.tcl flow/clock_layers.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/5_route.odb,$(OPENROAD) flow/route.tcl)

finish: route
	$(call stage,finish,$(RESULTS)/5_route.odb flow/finish.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/6_final.odb,$(OPENROAD) flow/finish.tcl)

gds: finish
	$(call stage,gds,$(RESULTS)/6_final.def flow/gds.py $(SRAM_LEF),$(RESULTS)/6_final.gds,$(call stream,6_final,route.png))

# the flow's own extraction of a routed database at the slow and fast corners, the inputs of an ECO round:
# $(1) the round, $(2) the database, $(3) the folder
define round_parasitics
	@mkdir -p $(3)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  if [ ! $(3)/ctu_$$corner.spef -nt $(RESULTS)/$(2).odb ]; then \
	    echo "$(1): extracting $$corner"; \
	    VIEW_CORNER=$$corner VIEW_SPEF_ONLY=1 VIEW_DB=$(RESULTS)/$(2).odb VIEW_DIR=$(3) \
	      $(OPENROAD) flow/views.tcl > $(RESULTS)/logs/$(1)_extract_$$corner.log 2>&1 || exit 1; \
	  fi; \
	done
endef

# The ECO round times the routed database on the flow's own extraction of it. Sign-off's parasitics are
# not taken even when newer: after a sign-off run of the final layout they are 7_eco's, and in run r14 they
# replaced the round's inputs and started it again.
eco: gds
	$(call round_parasitics,eco,6_final,$(ECO_PARASITICS))
	$(call stage,eco,$(RESULTS)/6_final.odb $(ECO_PARASITICS)/ctu_ss_100C_1v60.spef $(ECO_PARASITICS)/ctu_ff_n40C_1v95.spef flow/eco.tcl flow/eco_steps.tcl flow/clock_layers.tcl flow/npc_pairs.py flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/7_eco.odb,ECO_SPEF_SLOW=$(ECO_PARASITICS)/ctu_ss_100C_1v60.spef ECO_SPEF_FAST=$(ECO_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/eco.tcl)
	$(call stage,eco_gds,$(RESULTS)/7_eco.def flow/gds.py $(SRAM_LEF),$(RESULTS)/7_eco.gds,$(call stream,7_eco,eco.png))

# hand-off views of the final database, one session for each corner
# The final database is the ECO stage's (7_eco); FINAL=6_final takes the routed database before it.
FINAL ?= 7_eco
final_stage = $(if $(filter 7_eco,$(FINAL)),eco,gds)
views: $(final_stage)
	$(call stage,views,$(RESULTS)/$(FINAL).odb flow/views.tcl $(wildcard constraints/*.sdc) $(RESULTS)/pin_order.txt,$(HANDOFF)/ctu.lef,VIEW_DB=$(RESULTS)/$(FINAL).odb VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl)
	$(call stage,views_ss,$(RESULTS)/$(FINAL).odb flow/views.tcl constraints/ctu_func.sdc,$(HANDOFF)/ctu_ss_100C_1v60.lib,VIEW_CORNER=ss_100C_1v60 VIEW_DB=$(RESULTS)/$(FINAL).odb VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl)
	$(call stage,views_tt,$(RESULTS)/$(FINAL).odb flow/views.tcl constraints/ctu_func.sdc,$(HANDOFF)/ctu_tt_025C_1v80.lib,VIEW_CORNER=tt_025C_1v80 VIEW_DB=$(RESULTS)/$(FINAL).odb VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl)
	$(call stage,views_ff,$(RESULTS)/$(FINAL).odb flow/views.tcl constraints/ctu_func.sdc,$(HANDOFF)/ctu_ff_n40C_1v95.lib,VIEW_CORNER=ff_n40C_1v95 VIEW_DB=$(RESULTS)/$(FINAL).odb VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl)

# the README's picture of the final layout: rings, cell areas and the long met3 and met4 wires
layout-picture: $(final_stage)
	klayout -zz -rd gds_path=$(RESULTS)/$(FINAL).gds -rd image_path=$(RESULTS)/layout.png -rd width=800 -r flow/readme_picture.py

# insertion delay, skew and tree slew at every corner and mode on the hand-off parasitics; each session
# also judges its figures against lowered limits, which must fail (flow/timing_checks.mk)
check-clock-tree: views
	@$(call check_clock_tree,$(CORNERS),$(MODES),check-clock-tree)

# The same check on the tree stage's or the global route's own estimate (STAGE=cts or grt), which those
# stages write per corner. The estimate has one set of wire figures, so the typical corner takes the slow
# corner's file.
check-clock-estimate:
	@$(call check_clock_tree,$(CORNERS),$(MODES),check-clock-estimate,,$(RESULTS)/$(if $(filter cts,$(STAGE)),4_cts,5_1_grt).odb,$(RESULTS)/clock_estimate/$(STAGE))

# the lowered limits alone, in one session, for a quick look at the check's own rejection
check-clock-tree-negative: views
	@$(call check_clock_tree,ss_100C_1v60,func,check-clock-tree-negative,lowered)

# feed points of the power grid for the static drop analysis, from the floorplan stage
# The committed copy signoff/ctu.power.toml is this file; sign-off holds the two equal ([[rebuilt]]).
power-sources: floorplan
	@{ echo "# Generated by 'make power-sources' from the power grid of flow/pdn.tcl: the ends of the met5 straps on"; \
	   echo "# the west and east core edges, where the chip grid joins the block. Do not edit."; \
	   cat $(RESULTS)/power_sources.toml; } > $(RESULTS)/ctu.power.toml
	@cmp -s $(RESULTS)/ctu.power.toml signoff/ctu.power.toml && echo "power-sources: committed copy is current" || \
	  { echo "power-sources: signoff/ctu.power.toml differs from $(RESULTS)/ctu.power.toml"; exit 1; }

# every result from the committed files to GDS and the hand-off views, the own checks of the final
# layout, and the whole sign-off run (outside CI)
.PHONY: power-sources signoff own-checks
# every own check runs whatever the others give, and the target fails if any of them failed
own-checks: views
	@failed=; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run scan_shift tests/scan_shift/run.sh $(RESULTS)/$(FINAL).odb $(RESULTS)/scan_chains.txt; \
	run reset_xcheck tests/reset_xcheck/run.sh; \
	run clock_pulses tests/clock_pulses/run.sh all; \
	run clock_pulses_final env BUILD_DIR=$(RESULTS)/pulses_final tests/clock_pulses/run.sh final $(HANDOFF)/ctu.v; \
	run floorplan env CHECK_ODB=$(RESULTS)/$(FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl; \
	run pin_order $(MAKE) check-pin-order PIN_ODB=$(RESULTS)/$(FINAL).odb; \
	run clock_tree $(MAKE) check-clock-tree FINAL=$(FINAL); \
	run test_pins $(MAKE) check-test-pins FINAL=$(FINAL); \
	run views $(MAKE) check-views FINAL=$(FINAL); \
	run views_negative $(MAKE) check-views-negative FINAL=$(FINAL); \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; echo "own-checks: PASS"

# the own checks run beside sign-off, and the target fails if either of them fails
signoff: views power-sources
	@mkdir -p $(RESULTS)/logs; $(MAKE) own-checks FINAL=$(FINAL) > $(RESULTS)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/ctu.toml -j $(THREADS) -D final=$(FINAL); status=$$?; \
	wait $$own; own_status=$$?; \
	cat $(RESULTS)/logs/own_checks.log; \
	[ $$own_status -eq 0 ] || echo "signoff: own checks failed (log in $(RESULTS)/logs/own_checks.log)"; \
	[ $$status -eq 0 ] && [ $$own_status -eq 0 ]
