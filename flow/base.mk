# BASE RTL
# The revision's RTL change is eco/revision_1_3.patch. Taken back from a copy
# of rtl/, it gives release 1.2's RTL, whose file sums are
# eco/release_1_2_rtl.sha256, and from which the base layouts are built.

include flow/common/rules.mk

STAMP_base_rtl = $(sort $(wildcard rtl/*.sv)) eco/revision_1_3.patch eco/release_1_2_rtl.sha256
$(BASE_RTL)/ready: $(BUILD)/stamps/base_rtl.sha
	rm -rf $(BASE_RTL)
	mkdir -p $(BASE_RTL)
	cp rtl/*.sv $(BASE_RTL)/
	patch -R -s -p1 -d $(dir $(BASE_RTL)) < eco/revision_1_3.patch
	cd $(dir $(BASE_RTL)) && sha256sum --quiet -c $(ROOT)/eco/release_1_2_rtl.sha256
	touch $@

.PHONY: base-rtl
base-rtl: $(BASE_RTL)/ready

# Both files are written from release 1.2's commit by 'make base-files'.
RELEASE_1_2_COMMIT := 3a4bdf6
.PHONY: base-files
base-files:
	{ echo "Revision 1.3 of the RTL against release 1.2 (written by make base-files)."; echo; \
	  git diff --no-color $(RELEASE_1_2_COMMIT) -- rtl; } > eco/revision_1_3.patch
	rm -rf $(BUILD)/base/release_1_2
	mkdir -p $(BUILD)/base/release_1_2
	git archive $(RELEASE_1_2_COMMIT) rtl | tar -x -C $(BUILD)/base/release_1_2
	cd $(BUILD)/base/release_1_2 && sha256sum rtl/*.sv > $(ROOT)/eco/release_1_2_rtl.sha256
