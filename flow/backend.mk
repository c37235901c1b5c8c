# CHANNEL BACK END
# From the placed channel to the routed database, its GDS and the views that the top reads.
FLOW_CHANNEL_SDC := $(wildcard constraints/vmb_channel.*.sdc)
FLOW_KLAYOUT = $(FLOW_ENV) $(PYTHON_EXE)

.PHONY: flow-channel-backend flow-channel-final-views

$(eval $(call flow_stage,vmb_channel,5_1_scan.odb,$(FLOW_CHANNEL)/5_place.odb,$(FLOW_PYTHON),$(FLOW_DIR)/scan_stitch.py))
$(eval $(call flow_stage,vmb_channel,6_1_tree.odb,$(FLOW_CHANNEL)/5_1_scan.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/cts.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_DIR)/gated_tree.tcl $(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,6_2_hold.odb,$(FLOW_CHANNEL)/6_1_tree.odb,FLOW_CORNER=FF FLOW_MODE=func $(FLOW_OPENROAD),$(FLOW_DIR)/hold.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,6_cts.odb,$(FLOW_CHANNEL)/6_2_hold.odb,FLOW_CORNER=FF FLOW_MODE=shift $(FLOW_OPENROAD),$(FLOW_DIR)/hold.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,7_1_grt.odb,$(FLOW_CHANNEL)/6_cts.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/global_route.tcl,$(FLOW_DIR)/layers.tcl $(FLOW_DIR)/clock_arrivals.tcl $(FLOW_CHANNEL_SDC)))

# The router's own end, where a run that still has markers stops rather than spending hours on them.
FLOW_ROUTE_ITERATIONS ?= 40
$(eval $(call flow_stage,vmb_channel,7_route.odb,$(FLOW_CHANNEL)/7_1_grt.odb,FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) $(FLOW_OPENROAD),$(FLOW_DIR)/route.tcl,$(FLOW_DIR)/layers.tcl))
# On the routed channel with its wires extracted, the last hold misses at FF in functional mode, with scan_en free so
# that the scan hops are repaired too, by slower twins where they suffice and otherwise by buffers, legalized and
# routed again, as at the top. The first 1.1 layout left one such miss that the placement's hold stages could not
# see: -0.2 ps at FF on the hop from the phy_clk register u_clock_gen/_17_, which its forwarding clocks 49 ps early,
# to u_clock_gen/_20_/SI.
$(eval $(call flow_stage,vmb_channel,7_route_rc.spef,$(FLOW_CHANNEL)/7_route.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/extract.tcl))
$(eval $(call flow_stage,vmb_channel,7_3_repair.odb,$(FLOW_CHANNEL)/7_route.odb,FLOW_CORNER=FF FLOW_SPEF=$(CURDIR)/$(FLOW_CHANNEL)/7_route_rc.spef FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) $(FLOW_OPENROAD),$(FLOW_DIR)/eco_repair.tcl,$(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_timing.tcl $(FLOW_CHANNEL)/7_route_rc.spef $(FLOW_DIR)/layers.tcl $(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,8_final.odb,$(FLOW_CHANNEL)/7_3_repair.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/finish.tcl))
$(eval $(call flow_stage,vmb_channel,vmb_channel.gds,$(FLOW_CHANNEL)/8_final.odb,$(FLOW_KLAYOUT),$(FLOW_DIR)/gds.py))
$(eval $(call flow_stage,vmb_channel,scan_chains.txt,$(FLOW_CHANNEL)/8_final.odb,$(FLOW_PYTHON),$(FLOW_DIR)/scan_chains.py))

# VIEWS FOR THE TOP
# Abstract and Liberty from the routed channel, one corner a session, under final/ beside the placed-channel views.
$(FLOW_CHANNEL)/logs/final:
	@mkdir -p $@

$(eval $(call flow_stage,vmb_channel,final/vmb_channel.lef,$(FLOW_CHANNEL)/8_final.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/abstract.tcl))
$(eval $(call flow_stage,vmb_channel,final/vmb_channel_ss.lib,$(FLOW_CHANNEL)/8_final.odb,FLOW_CORNER=SS $(FLOW_OPENROAD),$(FLOW_DIR)/timing_views.tcl,$(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,final/vmb_channel_tt.lib,$(FLOW_CHANNEL)/8_final.odb,FLOW_CORNER=TT $(FLOW_OPENROAD),$(FLOW_DIR)/timing_views.tcl,$(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,final/vmb_channel_ff.lib,$(FLOW_CHANNEL)/8_final.odb,FLOW_CORNER=FF $(FLOW_OPENROAD),$(FLOW_DIR)/timing_views.tcl,$(FLOW_CHANNEL_SDC)))
$(FLOW_CHANNEL_FINAL_VIEWS): | $(FLOW_CHANNEL)/logs/final

flow-channel-final-views: $(FLOW_CHANNEL_FINAL_VIEWS)

flow-channel-backend: $(FLOW_CHANNEL)/vmb_channel.gds $(FLOW_CHANNEL)/scan_chains.txt flow-channel-final-views

# TOP BACK END
# The top's chains are stitched like the channel's, its tree is built by cts_top.tcl, and the stages after it are
# the channel's.
FLOW_TOP_FUNC_SDC := constraints/vmb_top.func.sdc constraints/vmb_top.electrical.sdc
FLOW_TOP_SHIFT_SDC := constraints/vmb_top.shift.sdc constraints/vmb_top.electrical.sdc

.PHONY: flow-top-backend

$(eval $(call flow_stage,vmb_top,5_1_scan.odb,$(FLOW_TOP)/5_place.odb,$(FLOW_PYTHON),$(FLOW_DIR)/scan_stitch.py))
$(eval $(call flow_stage,vmb_top,6_1_tree.odb,$(FLOW_TOP)/5_1_scan.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/cts_top.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_DIR)/gated_tree.tcl $(FLOW_DIR)/reports.tcl $(FLOW_TOP_FUNC_SDC)))
$(eval $(call flow_stage,vmb_top,6_2_hold.odb,$(FLOW_TOP)/6_1_tree.odb,FLOW_CORNER=FF FLOW_MODE=func $(FLOW_OPENROAD),$(FLOW_DIR)/hold.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_TOP_FUNC_SDC)))
$(eval $(call flow_stage,vmb_top,6_cts.odb,$(FLOW_TOP)/6_2_hold.odb,FLOW_CORNER=FF FLOW_MODE=shift $(FLOW_OPENROAD),$(FLOW_DIR)/hold.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_TOP_SHIFT_SDC)))
$(eval $(call flow_stage,vmb_top,7_1_grt.odb,$(FLOW_TOP)/6_cts.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/global_route.tcl,$(FLOW_DIR)/layers.tcl $(FLOW_DIR)/clock_arrivals.tcl $(FLOW_TOP_FUNC_SDC)))
$(eval $(call flow_stage,vmb_top,7_route.odb,$(FLOW_TOP)/7_1_grt.odb,FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) $(FLOW_OPENROAD),$(FLOW_DIR)/route.tcl,$(FLOW_DIR)/layers.tcl))
# On the routed database with its wires extracted: threshold swaps at SS for slew and the last setup misses, then the
# last hold misses at FF in functional mode and then in shift mode, each by slower twins where they suffice and
# otherwise by buffers, legalized and routed again. The setup swaps keep every wire, so the functional hold stage reads
# the same extraction, and the hold stages come last because run record 12's setup swaps, made after it, left one SRAM
# input 1.1 ps short of hold at FF. The shift stage reads the functional stage's layout extracted again, and takes
# each pin's functional setup slack at SS from that same layout (7_3_repair_setup.tsv), since the functional stage's
# buffers and swaps move it. New buffers' nets are routed with every other wire kept (eco_repair.tcl, ROUTING).
$(eval $(call flow_stage,vmb_top,7_route_rc.spef,$(FLOW_TOP)/7_route.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/extract.tcl))
$(eval $(call flow_stage,vmb_top,7_2_eco.odb,$(FLOW_TOP)/7_route.odb,FLOW_SPEF=$(CURDIR)/$(FLOW_TOP)/7_route_rc.spef $(FLOW_OPENROAD),$(FLOW_DIR)/eco.tcl,$(FLOW_TOP)/7_route_rc.spef $(FLOW_DIR)/reports.tcl $(FLOW_TOP_FUNC_SDC)))
# The clock drivers whose registers read over 57 ps of slew at TT on the routed wires, sized up (clock_slew.tcl), for
# the functional hold stage to apply.
$(eval $(call flow_stage,vmb_top,7_2_clock_sizes.tsv,$(FLOW_TOP)/7_2_eco.odb,FLOW_CORNER=TT FLOW_SPEF=$(CURDIR)/$(FLOW_TOP)/7_route_rc.spef $(FLOW_OPENROAD),$(FLOW_DIR)/clock_slew.tcl,$(FLOW_TOP)/7_route_rc.spef $(FLOW_TOP_FUNC_SDC)))
$(eval $(call flow_stage,vmb_top,7_3_repair.odb,$(FLOW_TOP)/7_2_eco.odb,FLOW_CORNER=FF FLOW_SPEF=$(CURDIR)/$(FLOW_TOP)/7_route_rc.spef FLOW_ELECTRICAL=$(CURDIR)/$(FLOW_TOP)/reports/7_2_eco_electrical.txt FLOW_SLEW_NEAR=$(CURDIR)/$(FLOW_TOP)/reports/7_2_eco_slew_near.txt FLOW_CLOCK_SIZES=$(CURDIR)/$(FLOW_TOP)/7_2_clock_sizes.tsv FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) $(FLOW_OPENROAD),$(FLOW_DIR)/eco_repair.tcl,$(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_timing.tcl $(FLOW_TOP)/7_route_rc.spef $(FLOW_TOP)/reports/7_2_eco_electrical.txt $(FLOW_TOP)/reports/7_2_eco_slew_near.txt $(FLOW_TOP)/7_2_clock_sizes.tsv $(FLOW_DIR)/layers.tcl $(FLOW_TOP_FUNC_SDC)))
# The swap stage's report of the pins that it left over a slew or capacitance limit at SS (the slew limit taken 20 ps
# low), which the functional hold stage gives repeaters, and its list of the drivers of nets within 40 ps of the slew
# limit, which neither hold stage takes to a slower twin.
$(FLOW_TOP)/reports/7_2_eco_electrical.txt $(FLOW_TOP)/reports/7_2_eco_slew_near.txt: $(FLOW_TOP)/7_2_eco.odb
	@test -f $@
$(eval $(call flow_stage,vmb_top,7_3_repair_rc.spef,$(FLOW_TOP)/7_3_repair.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/extract.tcl))
$(eval $(call flow_stage,vmb_top,7_3_repair_setup.tsv,$(FLOW_TOP)/7_3_repair.odb,FLOW_SPEF=$(CURDIR)/$(FLOW_TOP)/7_3_repair_rc.spef $(FLOW_OPENROAD),$(FLOW_DIR)/setup_slacks.tcl,$(FLOW_TOP)/7_3_repair_rc.spef $(FLOW_TOP_FUNC_SDC)))
$(eval $(call flow_stage,vmb_top,7_4_shift.odb,$(FLOW_TOP)/7_3_repair.odb,FLOW_MODE=shift FLOW_CORNER=FF FLOW_SPEF=$(CURDIR)/$(FLOW_TOP)/7_3_repair_rc.spef FLOW_SLEW_NEAR=$(CURDIR)/$(FLOW_TOP)/reports/7_2_eco_slew_near.txt FLOW_SETUP_SLACKS=$(CURDIR)/$(FLOW_TOP)/7_3_repair_setup.tsv FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) $(FLOW_OPENROAD),$(FLOW_DIR)/eco_repair.tcl,$(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_timing.tcl $(FLOW_TOP)/7_3_repair_rc.spef $(FLOW_TOP)/7_3_repair_setup.tsv $(FLOW_TOP)/reports/7_2_eco_slew_near.txt $(FLOW_DIR)/layers.tcl $(FLOW_TOP_SHIFT_SDC)))
$(eval $(call flow_stage,vmb_top,8_final.odb,$(FLOW_TOP)/7_4_shift.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/finish.tcl))
# The SRAMs have an abstract and no layout in the kit, so they stay empty cells in the GDS. The top's SLVT cells come
# with the macros' files.
FLOW_TOP_MACROS = FLOW_MACRO_LEFS="$(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_KIT)/lef/fakeram_256x64.lef \
  $(CURDIR)/$(FLOW_CHANNEL_FINAL)/vmb_channel.lef" FLOW_EMPTY_CELLS=fakeram_256x64 \
  FLOW_MACRO_GDS="$(FLOW_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(CURDIR)/$(FLOW_CHANNEL)/vmb_channel.gds"
$(eval $(call flow_stage,vmb_top,vmb_top.gds,$(FLOW_TOP)/8_final.odb,$(FLOW_TOP_MACROS) $(FLOW_KLAYOUT),$(FLOW_DIR)/gds.py,$(FLOW_CHANNEL)/vmb_channel.gds))
$(eval $(call flow_stage,vmb_top,scan_chains.txt,$(FLOW_TOP)/8_final.odb,$(FLOW_PYTHON),$(FLOW_DIR)/scan_chains.py,$(FLOW_CHANNEL)/scan_chains.txt))

# HAND-OFF VIEWS
# Abstract, Liberty one corner a session and the netlist of each routed level, beside its GDS and SPEF.
$(FLOW_TOP)/logs/final:
	@mkdir -p $@

$(eval $(call flow_stage,vmb_channel,final/vmb_channel.v,$(FLOW_CHANNEL)/8_final.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/netlist.tcl))
$(eval $(call flow_stage,vmb_top,final/vmb_top.v,$(FLOW_TOP)/8_final.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/netlist.tcl))
$(eval $(call flow_stage,vmb_top,final/vmb_top.lef,$(FLOW_TOP)/8_final.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/abstract.tcl))
$(eval $(call flow_stage,vmb_top,final/vmb_top_ss.lib,$(FLOW_TOP)/8_final.odb,FLOW_CORNER=SS $(FLOW_OPENROAD),$(FLOW_DIR)/timing_views.tcl,constraints/vmb_top.views.sdc))
$(eval $(call flow_stage,vmb_top,final/vmb_top_tt.lib,$(FLOW_TOP)/8_final.odb,FLOW_CORNER=TT $(FLOW_OPENROAD),$(FLOW_DIR)/timing_views.tcl,constraints/vmb_top.views.sdc))
$(eval $(call flow_stage,vmb_top,final/vmb_top_ff.lib,$(FLOW_TOP)/8_final.odb,FLOW_CORNER=FF $(FLOW_OPENROAD),$(FLOW_DIR)/timing_views.tcl,constraints/vmb_top.views.sdc))
FLOW_TOP_FINAL_VIEWS := $(addprefix $(FLOW_TOP)/final/,vmb_top.v vmb_top.lef vmb_top_ss.lib vmb_top_tt.lib vmb_top_ff.lib)
$(FLOW_TOP_FINAL_VIEWS): | $(FLOW_TOP)/logs/final
$(FLOW_CHANNEL_FINAL)/vmb_channel.v: | $(FLOW_CHANNEL)/logs/final

flow-channel-backend: $(FLOW_CHANNEL_FINAL)/vmb_channel.v
flow-top-backend: $(FLOW_TOP)/vmb_top.gds $(FLOW_TOP)/scan_chains.txt $(FLOW_TOP_FINAL_VIEWS)

# ECO STAGE CASES
# The hold ECO must fail, writing no database, on a routed channel with a supply plate shorting its wires and on one
# with a net whose wires and guides are gone. The stage keeps the wires when nothing fails, so the cases read the
# functional constraints with 20 ps more hold uncertainty on clk_core (tests/cases/eco_route_hold.sdc), which leaves
# misses that only hold buffers mend on any routed channel: the router then runs. The supply plate keeps each of the
# router's steps busy over the whole plate (87 minutes for six steps in run record 16), so the cases run outside CI.
FLOW_ECO_CASES := $(FLOW_BUILD)/eco_cases
FLOW_ECO_ENV = LEVEL=vmb_channel FLOW_SDC=$(CURDIR)/tests/cases/eco_route_hold.sdc FLOW_REPORTS=$(CURDIR)/$(FLOW_ECO_CASES)

.PHONY: flow-eco-cases
flow-eco-cases: $(FLOW_CHANNEL)/7_route.odb
	@mkdir -p $(FLOW_ECO_CASES)
	@set -e; for case in eco_route_short:"routing violations" eco_route_open:"signal nets without wires"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  rm -f $(FLOW_ECO_CASES)/$${name}_repair.odb; \
	  $(FLOW_ECO_ENV) FLOW_INPUT=$(CURDIR)/$< FLOW_OUTPUT=$(CURDIR)/$(FLOW_ECO_CASES)/$$name.odb \
	    $(call flow_threads,vmb_channel,$(FLOW_OPENROAD)) tests/cases/$$name.tcl > $(FLOW_ECO_CASES)/$$name.log 2>&1; \
	  $(FLOW_ECO_ENV) FLOW_INPUT=$(CURDIR)/$(FLOW_ECO_CASES)/$$name.odb FLOW_OUTPUT=$(CURDIR)/$(FLOW_ECO_CASES)/$$name.spef \
	    $(call flow_threads,vmb_channel,$(FLOW_OPENROAD)) $(FLOW_DIR)/extract.tcl >> $(FLOW_ECO_CASES)/$$name.log 2>&1; \
	  if $(FLOW_ECO_ENV) FLOW_CORNER=FF FLOW_ROUTE_ITERATIONS=6 FLOW_SPEF=$(CURDIR)/$(FLOW_ECO_CASES)/$$name.spef \
	    FLOW_INPUT=$(CURDIR)/$(FLOW_ECO_CASES)/$$name.odb FLOW_OUTPUT=$(CURDIR)/$(FLOW_ECO_CASES)/$${name}_repair.odb \
	    $(call flow_threads,vmb_channel,$(FLOW_OPENROAD)) $(FLOW_DIR)/eco_repair.tcl > $(FLOW_ECO_CASES)/$${name}_repair.log 2>&1; \
	  then echo "case $$name: the ECO stage passed"; exit 1; fi; \
	  grep -q "$$expected" $(FLOW_ECO_CASES)/$${name}_repair.log \
	    || { tail -5 $(FLOW_ECO_CASES)/$${name}_repair.log; echo "case $$name: failed without '$$expected'"; exit 1; }; \
	  test ! -f $(FLOW_ECO_CASES)/$${name}_repair.odb; \
	  echo "case $$name: fails as expected: $$expected"; \
	done
