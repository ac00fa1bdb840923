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

.PHONY: cts grt route finish gds eco closure closure2 closure3 closure4 closure5 closure6 closure7 views layout-picture check-clock-tree check-clock-tree-negative

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb flow/cts.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS) $(SC_LIB_FAST),$(RESULTS)/4_cts.odb,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb flow/grt.tcl flow/corners.tcl flow/repeaters.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/5_1_grt.odb,$(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb flow/route.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/5_route.odb,$(OPENROAD) flow/route.tcl)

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
	$(call stage,eco,$(RESULTS)/6_final.odb $(ECO_PARASITICS)/ctu_ss_100C_1v60.spef $(ECO_PARASITICS)/ctu_ff_n40C_1v95.spef flow/eco.tcl flow/eco_steps.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/7_eco.odb,ECO_SPEF_SLOW=$(ECO_PARASITICS)/ctu_ss_100C_1v60.spef ECO_SPEF_FAST=$(ECO_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/eco.tcl)
	$(call stage,eco_gds,$(RESULTS)/7_eco.def flow/gds.py $(SRAM_LEF),$(RESULTS)/7_eco.gds,$(call stream,7_eco,eco.png))

# The closure stage is a second ECO round on the ECO stage's database, on the flow's own extraction of it
# (flow/closure.tcl): loads moved off detoured repeater chains, repeaters along the routed wires of the nets over
# a slew or capacitance limit, the repairs, a route of the changed nets and the antenna rounds; with the second
# and third rounds below it is part of the default flow since run r18.
CLOSURE_PARASITICS := $(RESULTS)/closure_parasitics
closure: eco
	$(call round_parasitics,closure,7_eco,$(CLOSURE_PARASITICS))
	$(call stage,closure,$(RESULTS)/7_eco.odb $(CLOSURE_PARASITICS)/ctu_ss_100C_1v60.spef $(CLOSURE_PARASITICS)/ctu_ff_n40C_1v95.spef $(RESULTS)/7_eco.def flow/closure.tcl flow/eco_steps.tcl flow/repeaters_on_route.tcl flow/detour_loads.tcl flow/route_buffers.py flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/8_closure.odb,CLOSURE_SPEF_SLOW=$(CLOSURE_PARASITICS)/ctu_ss_100C_1v60.spef CLOSURE_SPEF_FAST=$(CLOSURE_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/closure.tcl)
	$(call stage,closure_gds,$(RESULTS)/8_closure.def flow/gds.py $(SRAM_LEF),$(RESULTS)/8_closure.gds,$(call stream,8_closure,closure.png))

# second closure round (flow/closure2.tcl) on the first round's database: repeaters along the routed wires of the
# nets still over a limit, the repairs, a route of the changed nets and the antenna rounds
CLOSURE2_PARASITICS := $(RESULTS)/closure2_parasitics
closure2: closure
	$(call round_parasitics,closure2,8_closure,$(CLOSURE2_PARASITICS))
	$(call stage,closure2,$(RESULTS)/8_closure.odb $(CLOSURE2_PARASITICS)/ctu_ss_100C_1v60.spef $(CLOSURE2_PARASITICS)/ctu_ff_n40C_1v95.spef $(RESULTS)/8_closure.def flow/closure2.tcl flow/eco_steps.tcl flow/repeaters_on_route.tcl flow/antenna_gates.tcl flow/route_buffers.py flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/9_closure.odb,CLOSURE2_SPEF_SLOW=$(CLOSURE2_PARASITICS)/ctu_ss_100C_1v60.spef CLOSURE2_SPEF_FAST=$(CLOSURE2_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/closure2.tcl)
	$(call stage,closure2_gds,$(RESULTS)/9_closure.def flow/gds.py $(SRAM_LEF),$(RESULTS)/9_closure.gds,$(call stream,9_closure,closure2.png))

# third closure round (flow/closure3.tcl) on the second round's database: the hclk root delay moved ahead of the
# roots, setup repaired by sizing alone, a route of the changed nets
CLOSURE3_PARASITICS := $(RESULTS)/closure3_parasitics
closure3: closure2
	$(call round_parasitics,closure3,9_closure,$(CLOSURE3_PARASITICS))
	$(call stage,closure3,$(RESULTS)/9_closure.odb $(CLOSURE3_PARASITICS)/ctu_ss_100C_1v60.spef $(CLOSURE3_PARASITICS)/ctu_ff_n40C_1v95.spef flow/closure3.tcl flow/eco_steps.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/10_closure.odb,CLOSURE3_SPEF_SLOW=$(CLOSURE3_PARASITICS)/ctu_ss_100C_1v60.spef CLOSURE3_SPEF_FAST=$(CLOSURE3_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/closure3.tcl)
	$(call stage,closure3_gds,$(RESULTS)/10_closure.def flow/gds.py $(SRAM_LEF),$(RESULTS)/10_closure.gds,$(call stream,10_closure,closure3.png))

# Two slew rounds (flow/slew_round.tcl) on the third round's database: the nets over the slew limit, each by
# its driver's kind (clock repeaters where a row lies along the wire, buffer sizes, buffers after gates at their
# largest size, a222oi_1 split), setup by sizing, hold, a route of the changed nets. The second round mends on
# the first one's routed wires what the first could only time without wire.
CLOSURE4_PARASITICS := $(RESULTS)/closure4_parasitics
closure4: closure3
	$(call round_parasitics,closure4,10_closure,$(CLOSURE4_PARASITICS))
	$(call stage,closure4,$(RESULTS)/10_closure.odb $(CLOSURE4_PARASITICS)/ctu_ss_100C_1v60.spef $(CLOSURE4_PARASITICS)/ctu_ff_n40C_1v95.spef $(RESULTS)/10_closure.def flow/slew_round.tcl flow/eco_steps.tcl flow/route_buffers.py flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/11_closure.odb,ROUND=closure4 ROUND_IN=10_closure ROUND_OUT=11_closure ROUND_SPEF_SLOW=$(CLOSURE4_PARASITICS)/ctu_ss_100C_1v60.spef ROUND_SPEF_FAST=$(CLOSURE4_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/slew_round.tcl)
	$(call stage,closure4_gds,$(RESULTS)/11_closure.def flow/gds.py $(SRAM_LEF),$(RESULTS)/11_closure.gds,$(call stream,11_closure,closure4.png))

CLOSURE5_PARASITICS := $(RESULTS)/closure5_parasitics
closure5: closure4
	$(call round_parasitics,closure5,11_closure,$(CLOSURE5_PARASITICS))
	$(call stage,closure5,$(RESULTS)/11_closure.odb $(CLOSURE5_PARASITICS)/ctu_ss_100C_1v60.spef $(CLOSURE5_PARASITICS)/ctu_ff_n40C_1v95.spef $(RESULTS)/11_closure.def flow/slew_round.tcl flow/eco_steps.tcl flow/route_buffers.py flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/12_closure.odb,ROUND=closure5 ROUND_IN=11_closure ROUND_OUT=12_closure ROUND_SPEF_SLOW=$(CLOSURE5_PARASITICS)/ctu_ss_100C_1v60.spef ROUND_SPEF_FAST=$(CLOSURE5_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/slew_round.tcl)
	$(call stage,closure5_gds,$(RESULTS)/12_closure.def flow/gds.py $(SRAM_LEF),$(RESULTS)/12_closure.gds,$(call stream,12_closure,closure5.png))

# clock ECO on the second slew round's database (flow/closure6.tcl): the clock repeaters of the clk_sys root hop
# to trunk17800 taken out again, for sign-off's port skew of scan_clk in shift
closure6: closure5
	$(call stage,closure6,$(RESULTS)/12_closure.odb flow/closure6.tcl flow/eco_steps.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/13_closure.odb,$(OPENROAD) flow/closure6.tcl)
	$(call stage,closure6_gds,$(RESULTS)/13_closure.def flow/gds.py $(SRAM_LEF),$(RESULTS)/13_closure.gds,$(call stream,13_closure,closure6.png))

# seventh closure round on the clock ECO's database (flow/closure7.tcl): clk_sys root buffers moved halfway to
# their loads, their nets and long buffer nets routed on met3 and met4, a222oi_1 splits
CLOSURE7_PARASITICS := $(RESULTS)/closure7_parasitics
closure7: closure6
	$(call round_parasitics,closure7,13_closure,$(CLOSURE7_PARASITICS))
	$(call stage,closure7,$(RESULTS)/13_closure.odb $(CLOSURE7_PARASITICS)/ctu_ss_100C_1v60.spef $(CLOSURE7_PARASITICS)/ctu_ff_n40C_1v95.spef flow/closure7.tcl flow/eco_steps.tcl flow/corners.tcl flow/rc.tcl $(SDC_INPUTS),$(RESULTS)/14_closure.odb,ROUND_SPEF_SLOW=$(CLOSURE7_PARASITICS)/ctu_ss_100C_1v60.spef ROUND_SPEF_FAST=$(CLOSURE7_PARASITICS)/ctu_ff_n40C_1v95.spef $(OPENROAD) flow/closure7.tcl)
	$(call stage,closure7_gds,$(RESULTS)/14_closure.def flow/gds.py $(SRAM_LEF),$(RESULTS)/14_closure.gds,$(call stream,14_closure,closure7.png))

# hand-off views of the final database, one session for each corner
# The final database is the seventh closure round's (14_closure); FINAL=13_closure takes the clock ECO's,
# FINAL=12_closure and 11_closure the slew rounds', FINAL=10_closure, 9_closure and 8_closure the closure
# rounds', FINAL=7_eco the ECO stage's and FINAL=6_final the routed database before the ECO round.
FINAL ?= 14_closure
final_stage = $(if $(filter 14_closure,$(FINAL)),closure7,$(if $(filter 13_closure,$(FINAL)),closure6,$(if $(filter 12_closure,$(FINAL)),closure5,$(if $(filter 11_closure,$(FINAL)),closure4,$(if $(filter 10_closure,$(FINAL)),closure3,$(if $(filter 9_closure,$(FINAL)),closure2,$(if $(filter 8_closure,$(FINAL)),closure,$(if $(filter 7_eco,$(FINAL)),eco,gds))))))))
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
	run views $(MAKE) check-views FINAL=$(FINAL); \
	run views_negative $(MAKE) check-views-negative FINAL=$(FINAL); \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; echo "own-checks: PASS"

signoff: views power-sources
	-$(MAKE) own-checks FINAL=$(FINAL)
	signoff run signoff/ctu.toml -j $(THREADS) -D final=$(FINAL)
