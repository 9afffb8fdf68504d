# HAND-OFF
# The views that chip integration receives, from each level's final database. Each GDS is the file that
# its sign-off reads, copied as it is.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: views-final-lane views-rc-lane gds-lane sdc-lane views-top gds-top sdc-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/arc_lane $(HANDOFF)/mekong_arc
	@# Parasitics are each corner's own, and so are the timing views. The lane's abstract is the one
	@# that the top was built with.
	@cp $(BUILD)/arc_lane/views/arc_lane.lef $(foreach corner,slow typ fast,$(LANE_CORNER_VIEWS)/arc_lane_$(corner).lib) \
		$(HANDOFF)/arc_lane/
	@cp $(TOP_VIEWS)/mekong_arc.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/mekong_arc_$(corner).lib) $(HANDOFF)/mekong_arc/
	@cp $(BUILD)/arc_lane/final.gds $(BUILD)/arc_lane/final.v $(foreach corner,slow typ fast,$(BUILD)/arc_lane/corners/final_$(corner).spef) \
		$(foreach variant,$(SDC_VARIANTS),$(BUILD)/arc_lane/arc_lane_$(variant).sdc) $(HANDOFF)/arc_lane/
	@cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(foreach corner,slow typ fast,$(TOP_DIR)/corners/final_$(corner).spef) \
		$(foreach variant,$(SDC_VARIANTS),$(TOP_DIR)/mekong_arc_$(variant).sdc) $(HANDOFF)/mekong_arc/
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | \
		while read -r file; do printf '%s %12d %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; done \
		> manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@cmp -s $(BUILD)/arc_lane/final.gds $(HANDOFF)/arc_lane/final.gds || { echo "handoff: arc_lane GDS differs"; exit 1; }
	@cmp -s $(TOP_DIR)/final.gds $(HANDOFF)/mekong_arc/final.gds || { echo "handoff: mekong_arc GDS differs"; exit 1; }
