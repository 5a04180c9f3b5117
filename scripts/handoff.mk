# Hand-off folder of each revision

HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift

.PHONY: handoff
handoff: $(addprefix handoff-,$(REVISIONS))

define revision_handoff
.PHONY: handoff-$(1)
handoff-$(1): views-$(1)
	scripts/handoff --name $(1) --build $(2) --signoff build/signoff/$(1) --out $(HANDOFF_DIR)/$(1) \
	  --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES) --rails $(POWER_NET) $(GROUND_NET)
endef
