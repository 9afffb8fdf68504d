# HAND-OFF
# The views that chip integration receives, gathered from the final databases of both levels. The GDS
# is the file that the sign-off reads, copied as it is.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: views-final-lane gds-lane sdc-lane views-top gds-top sdc-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/arc_lane $(HANDOFF)/mekong_arc
	@for level in arc_lane mekong_arc; do \
		cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/final_slow.spef \
			$(BUILD)/$$level/final_fast.spef $(BUILD)/$$level/views/$$level.lef \
			$(BUILD)/$$level/views/$${level}_slow.lib $(BUILD)/$$level/views/$${level}_typ.lib \
			$(BUILD)/$$level/views/$${level}_fast.lib \
			$(BUILD)/$$level/$${level}_func.sdc $(BUILD)/$$level/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
		cp $(BUILD)/$$level/final_slow.spef $(HANDOFF)/$$level/final_typ.spef || exit 1; \
	done
	@# The extraction rules hold one model, so the typical parasitics are the slow file.
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | \
		while read -r file; do printf '%s %12d %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; done \
		> manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@for level in arc_lane mekong_arc; do \
		cmp -s $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/final.gds || { echo "handoff: $$level GDS differs"; exit 1; }; \
	done
