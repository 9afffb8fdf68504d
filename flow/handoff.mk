# HAND-OFF
# The views that chip integration receives: the lane's from its final database, and the top's from the
# ECO's database, which is the current release's top. Each GDS is the file that its sign-off reads, copied
# as it is.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: views-final-lane views-rc-lane gds-lane sdc-lane views-top gds-top sdc-top \
	eco1-synth eco1-layout eco1-gds eco1-views eco1-sdc
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/arc_lane $(HANDOFF)/mekong_arc
	@# Parasitics are each corner's own, and so are the lane's timing views. The lane's abstract is the one
	@# that the top was built with.
	@cp $(BUILD)/arc_lane/views/arc_lane.lef $(foreach corner,slow typ fast,$(LANE_CORNER_VIEWS)/arc_lane_$(corner).lib) \
		$(HANDOFF)/arc_lane/
	@cp $(ECO1_VIEWS)/mekong_arc.lef $(foreach corner,slow typ fast,$(ECO1_VIEWS)/mekong_arc_$(corner).lib) $(HANDOFF)/mekong_arc/
	@cp $(BUILD)/arc_lane/final.gds $(BUILD)/arc_lane/final.v $(foreach corner,slow typ fast,$(BUILD)/arc_lane/corners/final_$(corner).spef) \
		$(BUILD)/arc_lane/arc_lane_func.sdc $(BUILD)/arc_lane/arc_lane_shift.sdc $(HANDOFF)/arc_lane/
	@cp $(ECO1_DIR)/final.gds $(ECO1_DIR)/final.v $(foreach corner,slow typ fast,$(ECO1_DIR)/corners/final_$(corner).spef) \
		$(HANDOFF)/mekong_arc/
	@cp $(ECO1_DIR)/eco1_func.sdc $(HANDOFF)/mekong_arc/mekong_arc_func.sdc
	@cp $(ECO1_DIR)/eco1_shift.sdc $(HANDOFF)/mekong_arc/mekong_arc_shift.sdc
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | \
		while read -r file; do printf '%s %12d %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; done \
		> manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@cmp -s $(BUILD)/arc_lane/final.gds $(HANDOFF)/arc_lane/final.gds || { echo "handoff: arc_lane GDS differs"; exit 1; }
	@cmp -s $(ECO1_DIR)/final.gds $(HANDOFF)/mekong_arc/final.gds || { echo "handoff: mekong_arc GDS differs"; exit 1; }
