# HAND-OFF
# The views that chip integration receives, gathered from the final databases of both levels. The GDS
# is the file that the sign-off reads, copied as it is.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: views-final-lane views-rc-lane gds-lane sdc-lane views-top gds-top sdc-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/arc_lane $(HANDOFF)/mekong_arc
	@# Parasitics are each corner's own, and so are the lane's timing views. The lane's abstract is the one
	@# that the top was built with.
	@cp $(BUILD)/arc_lane/views/arc_lane.lef $(foreach corner,slow typ fast,$(LANE_CORNER_VIEWS)/arc_lane_$(corner).lib) \
		$(HANDOFF)/arc_lane/
	@cp $(TOP_VIEWS)/mekong_arc.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/mekong_arc_$(corner).lib) $(HANDOFF)/mekong_arc/
	@for level in arc_lane mekong_arc; do \
		cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v \
			$(BUILD)/$$level/corners/final_slow.spef $(BUILD)/$$level/corners/final_typ.spef \
			$(BUILD)/$$level/corners/final_fast.spef \
			$(BUILD)/$$level/$${level}_func.sdc $(BUILD)/$$level/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | \
		while read -r file; do printf '%s %12d %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; done \
		> manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@for level in arc_lane mekong_arc; do \
		cmp -s $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/final.gds || { echo "handoff: $$level GDS differs"; exit 1; }; \
	done
