HANDOFF := build/handoff

.PHONY: handoff handoff-part handoff-top

# views for chip integration, with a checksum list; the SDC files are copied as they stand, one per mode
HANDOFF_PART_FILES = $(PART_BUILD)/final.gds $(PART_BUILD)/final.v $(PART_BUILD)/final.spef $(PART_VIEWS) \
  $(wildcard constraints/sre_part_*.sdc) upf/sre_part.upf
HANDOFF_TOP_FILES = $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
  $(wildcard constraints/sre_top_*.sdc) upf/sre_top.upf flow/sre_top/bump_map.csv

# $(call collect,level,files)
collect = rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) && cp $(2) $(HANDOFF)/$(1)/ && \
  (cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS) && echo "$(1): $$(ls $(HANDOFF)/$(1) | wc -l) files in $(HANDOFF)/$(1)"

handoff-part: $(PART_BUILD)/final.gds $(PART_VIEWS)
	@$(call collect,sre_part,$(HANDOFF_PART_FILES))

handoff-top: $(TOP_BUILD)/final.gds
	@$(call collect,sre_top,$(HANDOFF_TOP_FILES))

handoff: handoff-part handoff-top
