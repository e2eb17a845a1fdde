# Release 1.4: the error cause as a metal-only ECO on the 3:1 base's routed top
# (doc/plan.rst, "Spare cells and metal-only changes (release 1.4)").

CAUSE_BUILD := $(BUILD)/lucerne_ec_tall_cause
CAUSE_PATCHES := $(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/cause/*.patch))
CAUSE_SOURCES := $(shell git ls-files rtl model tb 2>/dev/null)

# Patched copy of the sources, eco/clear/ first
$(eval $(call content_stamp,$(CAUSE_BUILD)/src.sha,$(CAUSE_PATCHES) $(CAUSE_SOURCES)))
$(CAUSE_BUILD)/src/done: $(CAUSE_BUILD)/src.sha
	@test $(OUTLINE) = tall || { echo "the cause ECO is made on the 3:1 base (OUTLINE=tall) alone"; exit 1; }
	rm -rf $(CAUSE_BUILD)/src && mkdir -p $(CAUSE_BUILD)/src
	cp -r rtl model tb $(CAUSE_BUILD)/src/
	for patch in $(CAUSE_PATCHES); do patch -d $(CAUSE_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: cause-src
cause-src: $(CAUSE_BUILD)/src/done
