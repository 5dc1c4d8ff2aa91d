# The release's RTL and bench: the locked release 1.2 sources with the
# patches below, applied to copies under build/src. A copy whose content
# is unchanged keeps its date, and synthesis follows the RTL's sum alone.

SOURCE_DIR := build/src
SOURCE_PATCHES := patches/rtl.patch patches/tb.patch
SOURCES := $(SOURCE_DIR)/applied
SOURCE_RTL_SUM := $(SOURCE_DIR)/rtl.sum

.PHONY: sources

sources: $(SOURCES)

$(SOURCES): $(wildcard $(SOURCE_PATCHES)) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	@mkdir -p $(SOURCE_DIR)
	@work=$$(mktemp -d $(SOURCE_DIR).XXXXXX) && cp -r rtl tb $$work/ && \
	for patch in $(SOURCE_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $$work < $$patch || { echo "sources: $$patch does not apply"; rm -rf $$work; exit 1; }; \
	done && \
	for tree in rtl tb; do \
	  rsync -rc --delete $$work/$$tree/ $(SOURCE_DIR)/$$tree/ || { rm -rf $$work; exit 1; }; \
	done && \
	rm -rf $$work
	@touch $@
	@echo "sources: $(SOURCE_PATCHES) applied under $(SOURCE_DIR)"

$(SOURCE_RTL_SUM): $(SOURCES)
	@md5sum $(SOURCE_DIR)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
