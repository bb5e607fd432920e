# ============================================================================
# backend.mk : clock tree, routing, finishing and picture of txfa
# ============================================================================

CTS    := $(RESULTS_DIR)/4_cts
GROUTE := $(RESULTS_DIR)/5_1_global_route
ROUTE  := $(RESULTS_DIR)/5_route
REPAIR := $(RESULTS_DIR)/5_2_route_repair
FINAL  := $(RESULTS_DIR)/6_final

# Runs one stage in the layout tool like layout_stage, and echoes the
# stage's own summary lines
define backend_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@SECONDS=0; \
	$(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }; \
	grep -E '^(checks|cts|scan_order|route|route_repair|finish):' $(LOG_DIR)/$(2).log; \
	echo "$(2): $$SECONDS s, log in $(LOG_DIR)/$(2).log" | tee -a $(LOG_DIR)/$(2).log
endef

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

$(STAMP_DIR)/4_cts.sha256: $(PLACE).odb $(STAGE_SCRIPTS) flow/corners.tcl flow/cts.tcl flow/scan_order.tcl flow/scan_common.tcl \
        flow/port_delays.tcl tools/layout_options.tcl
$(STAMP_DIR)/5_1_global_route.sha256: $(CTS).odb $(STAGE_SCRIPTS) flow/corners.tcl flow/global_route.tcl \
        flow/port_delays.tcl tools/layout_options.tcl
$(STAMP_DIR)/5_route.sha256: $(GROUTE).odb $(STAGE_SCRIPTS) flow/corners.tcl flow/route.tcl
$(STAMP_DIR)/5_2_route_repair.sha256: $(ROUTE).odb $(STAGE_SCRIPTS) flow/corners.tcl flow/route_repair.tcl \
        tools/layout_options.tcl
$(STAMP_DIR)/6_finish.sha256: $(REPAIR).odb $(STACK_LEF) flow/config.tcl flow/libraries.tcl \
        flow/finish.tcl flow/merge_gds.py

$(CTS).odb $(CTS).def &: $(STAMP_DIR)/4_cts.sha256
	$(call backend_stage,flow/cts.tcl,4_cts)

$(GROUTE).odb: $(STAMP_DIR)/5_1_global_route.sha256
	$(call backend_stage,flow/global_route.tcl,5_1_global_route)

$(ROUTE).odb $(ROUTE).def &: $(STAMP_DIR)/5_route.sha256
	$(call backend_stage,flow/route.tcl,5_route)

$(REPAIR).odb $(REPAIR).def &: $(STAMP_DIR)/5_2_route_repair.sha256
	$(call backend_stage,flow/route_repair.tcl,5_2_route_repair)

# The GDS is merged by KLayout from the final DEF and the kit's cell layouts
$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef $(FINAL).gds &: $(STAMP_DIR)/6_finish.sha256
	$(call backend_stage,flow/finish.tcl,6_finish)

cts: $(CTS).odb
global-route: $(GROUTE).odb
route: $(ROUTE).odb
route-repair: $(REPAIR).odb
finish: $(FINAL).odb
gds: $(FINAL).gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Under 300 kB at 520 pixels with M1 to M3 hidden
doc/layout.png: $(FINAL).def flow/routed_image.tcl
	LAYOUT_DEF=$(abspath $<) IMAGE=$(abspath $@) IMAGE_WIDTH=520 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/routed_image.tcl > $(LOG_DIR)/layout_routed_image.log 2>&1
	@test $$(stat -c %s $@) -lt 307200 || { echo "layout image over 300 kB"; exit 1; }

layout-routed-image: doc/layout.png

.PHONY: cts global-route route route-repair finish gds layout-routed-image
