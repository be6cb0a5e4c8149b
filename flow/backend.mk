# Back-end targets of fujara_sfn

include flow/backend_settings.mk

.PHONY: scan cts route eco finish backend backend_times

backend: finish

scan: $(OUT)/3_scan.odb
cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_eco.odb
finish: $(OUT)/6_final.gds

# Settings of the named sections of backend_settings.mk
backend_settings_of = $(shell awk '/^# /{section=$$2} /^export/ && index(" $(1) ", " "section" "){print $$2}' flow/backend_settings.mk)
backend_values = $(foreach name,$(call backend_settings_of,$(1)),$(name)=$($(name)))

# Key a stage on its inputs and on the named sections of both settings files
define backend_key
	@mkdir -p $(OUT)/keys $(OUT)/logs $(OUT)/reports $(OUT)/objects
	@{ echo '$(call setting_values,$(2)) $(call backend_values,$(3)) $(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "$(notdir $@): inputs changed"; fi
endef

SCAN_INPUTS   = $(OUT)/3_place.odb flow/scan_stitch.py flow/load.tcl flow/rc.tcl flow/flow.sdc $(FUNC_SDC)
CTS_INPUTS    = $(OUT)/3_scan.odb flow/cts.tcl flow/clock_tree.py flow/scan_stitch.py flow/cts_repair.tcl \
  flow/load.tcl flow/rc.tcl flow/report.tcl flow/flow.sdc $(FUNC_SDC)
ROUTE_INPUTS  = $(OUT)/4_cts.odb flow/route.tcl flow/load.tcl flow/rc.tcl flow/report.tcl flow/flow.sdc $(FUNC_SDC)
ECO_INPUTS    = $(OUT)/5_route.odb flow/eco.tcl flow/load.tcl flow/rc.tcl flow/report.tcl flow/flow.sdc $(FUNC_SDC)
FINISH_INPUTS = $(OUT)/5_eco.odb flow/lane_trim.py flow/lane_trim.tcl scripts/corner_timing.tcl $(FUNC_SDC) $(SHIFT_SDC) \
  flow/finish.tcl flow/scan_stitch.py flow/load.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt

$(OUT)/keys/scan.key: $(OUT)/3_place.odb FORCE
	$(call backend_key,$(SCAN_INPUTS),Design Synthesis Floorplan,Scan)

$(OUT)/keys/cts.key: $(OUT)/3_scan.odb FORCE
	$(call backend_key,$(CTS_INPUTS),Design Synthesis Floorplan,Clock)

$(OUT)/keys/route.key: $(OUT)/4_cts.odb FORCE
	$(call backend_key,$(ROUTE_INPUTS),Design Synthesis Floorplan,Clock Routing)

$(OUT)/keys/eco.key: $(OUT)/5_route.odb FORCE
	$(call backend_key,$(ECO_INPUTS),Design Synthesis Floorplan,Clock Routing Eco)

$(OUT)/keys/finish.key: $(OUT)/5_eco.odb FORCE
	$(call backend_key,$(FINISH_INPUTS),Design Floorplan,Finish)

# Stream with the kit's cells; the memory has no layout and stays an abstract
DEF2STREAM      = $(PLATFORM_DIR)/../../util/def2stream.py
STREAM_GDS      = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram7_2048x39

PICTURE_ENV = env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(OUT))/objects/display

# Detailed routing, in the routing and ECO stages, runs on threads of its own
OPENROAD_ROUTE = openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# Scan chains
$(OUT)/3_scan.odb: $(OUT)/keys/scan.key
	@echo "scan: stitching $(SCAN_CHAINS) chains by location"
	$(MEASURE) $(OUT)/logs/3_scan.time $(OPENROAD_PYTHON) -log $(OUT)/logs/3_scan.log flow/scan_stitch.py
	@tail -1 $(OUT)/logs/3_scan.time

# Lane cluster, clock trees, scan order by clock leaf, timing repair
$(OUT)/4_cts.odb: $(OUT)/keys/cts.key
	@echo "cts: lane cluster at the south pins"
	@mkdir -p -m 700 $(OUT)/objects/display
	$(MEASURE) $(OUT)/logs/4_1_cluster.time $(OPENROAD) -log $(OUT)/logs/4_1_cluster.log flow/cts.tcl
	@tail -1 $(OUT)/logs/4_1_cluster.time
	@echo "cts: clock trees of $(CLOCK_TREE_PORTS)"
	$(MEASURE) $(OUT)/logs/4_2_tree.time $(OPENROAD_PYTHON) -log $(OUT)/logs/4_2_tree.log flow/clock_tree.py
	@tail -1 $(OUT)/logs/4_2_tree.time
	@echo "cts: scan chains in clock leaf order"
	$(MEASURE) $(OUT)/logs/4_3_scan.time $(OPENROAD_PYTHON) -log $(OUT)/logs/4_3_scan.log flow/scan_stitch.py \
	  --reorder $(OUT)/objects/4_2_tree.odb $(OUT)/objects/4_3_scan.odb
	@tail -1 $(OUT)/logs/4_3_scan.time
	@echo "cts: setup and hold repair at both corners"
	$(PICTURE_ENV) $(MEASURE) $(OUT)/logs/4_4_repair.time $(OPENROAD) -log $(OUT)/logs/4_4_repair.log flow/cts_repair.tcl
	@tail -1 $(OUT)/logs/4_4_repair.time

# Global route, antenna repair and detailed route
$(OUT)/5_route.odb: $(OUT)/keys/route.key
	@echo "route: global route on $(MIN_ROUTING_LAYER) to $(MAX_ROUTING_LAYER)"
	@mkdir -p -m 700 $(OUT)/objects/display
	$(PICTURE_ENV) ROUTE_STEP=global $(MEASURE) $(OUT)/logs/5_1_global.time \
	  $(OPENROAD) -log $(OUT)/logs/5_1_global.log flow/route.tcl
	@tail -1 $(OUT)/logs/5_1_global.time
	@echo "route: detailed route on $(ROUTE_THREADS) threads"
	$(PICTURE_ENV) ROUTE_STEP=detail $(MEASURE) $(OUT)/logs/5_2_detail.time \
	  $(OPENROAD_ROUTE) -log $(OUT)/logs/5_2_detail.log flow/route.tcl
	@tail -1 $(OUT)/logs/5_2_detail.time

# Timing ECO on the routed database: repair, then route the changed nets
$(OUT)/5_eco.odb: $(OUT)/keys/eco.key
	@echo "eco: slew and hold repair on extracted parasitics, changed nets routed again on $(ROUTE_THREADS) threads"
	$(MEASURE) $(OUT)/logs/5_3_eco.time $(OPENROAD_ROUTE) -log $(OUT)/logs/5_3_eco.log flow/eco.tcl
	@tail -1 $(OUT)/logs/5_3_eco.time

# Lane trim, fill, database, DEF, netlist and GDS
$(OUT)/6_final.gds: $(OUT)/keys/finish.key
	@echo "finish: lane trim on fwd_clk's path and the lanes' cells, one corner and mode a session"
	$(MEASURE) $(OUT)/logs/6_lane_trim.time python3 flow/lane_trim.py --db $(OUT)/5_eco.odb \
	  --spef $(OUT)/objects/5_eco.spef --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --platform-dir $(PLATFORM_DIR) \
	  --out-db $(OUT)/objects/5_4_trim.odb --report $(OUT)/reports/6_lane_trim.txt \
	  --work $(OUT)/objects/lane_trim --jobs $(LANE_TRIM_JOBS) > $(OUT)/logs/6_lane_trim.log 2>&1 \
	  || { tail -5 $(OUT)/logs/6_lane_trim.log; exit 1; }
	@grep "lane_trim: chosen" $(OUT)/logs/6_lane_trim.log; tail -1 $(OUT)/logs/6_lane_trim.time
	@echo "finish: fill, final views and GDS"
	@mkdir -p -m 700 $(OUT)/objects/display
	$(PICTURE_ENV) $(MEASURE) $(OUT)/logs/6_finish.time $(OPENROAD) -log $(OUT)/logs/6_finish.log flow/finish.tcl
	$(OPENROAD_PYTHON) -log $(OUT)/logs/6_scan_trace.log flow/scan_stitch.py --trace $(OUT)/6_final.odb
	@echo "finish: streaming the GDS"
	env GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY) $(MEASURE) $(OUT)/logs/6_gds.time \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/6_final.def -rd out_file=$(OUT)/objects/6_streamed.gds \
	  -rd tech_file=$(OUT)/objects/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(STREAM_GDS)" -r $(DEF2STREAM) > $(OUT)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(OUT)/logs/6_gds.log; rm -f $(OUT)/objects/6_streamed.gds; exit 1; }
	mv $(OUT)/objects/6_streamed.gds $@
	@tail -1 $(OUT)/logs/6_gds.time

backend_times:
	@for stage in 3_scan 4_1_cluster 4_2_tree 4_3_scan 4_4_repair 5_1_global 5_2_detail 5_3_eco 6_lane_trim 6_finish 6_gds; do \
	  test -f $(OUT)/logs/$$stage.time && printf '%-10s %s\n' $$stage "$$(tail -1 $(OUT)/logs/$$stage.time)"; done; true
