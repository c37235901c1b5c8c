# CHANNEL BACK END
# From the placed channel to the routed database, its GDS and the views that the top reads.
FLOW_CHANNEL_SDC := $(wildcard constraints/vmb_channel.*.sdc)
FLOW_CHANNEL_FINAL := $(FLOW_CHANNEL)/final
FLOW_KLAYOUT = $(FLOW_ENV) $(PYTHON_EXE)

.PHONY: flow-channel-backend flow-channel-final-views

$(eval $(call flow_stage,vmb_channel,5_1_scan.odb,$(FLOW_CHANNEL)/5_place.odb,$(FLOW_PYTHON),$(FLOW_DIR)/scan_stitch.py))
$(eval $(call flow_stage,vmb_channel,6_1_tree.odb,$(FLOW_CHANNEL)/5_1_scan.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/cts.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_DIR)/reports.tcl $(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,6_cts.odb,$(FLOW_CHANNEL)/6_1_tree.odb,FLOW_CORNER=FF $(FLOW_OPENROAD),$(FLOW_DIR)/hold.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_DIR)/reports.tcl $(FLOW_CHANNEL_SDC)))
$(eval $(call flow_stage,vmb_channel,7_1_grt.odb,$(FLOW_CHANNEL)/6_cts.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/global_route.tcl,$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_DIR)/reports.tcl $(FLOW_CHANNEL_SDC)))

# The router's own end, where a run that still has markers stops rather than spending hours on them.
FLOW_ROUTE_ITERATIONS ?= 40
$(eval $(call flow_stage,vmb_channel,7_route.odb,$(FLOW_CHANNEL)/7_1_grt.odb,FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) $(FLOW_OPENROAD),$(FLOW_DIR)/route.tcl))
