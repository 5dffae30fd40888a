# ============================================================================
# eco.mk   patched sources of the ECO revision
# ============================================================================

ECO_BUILD   = $(CURDIR)/build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(sort $(wildcard eco/tb*.patch))

.PHONY: eco-sources eco-clean

# ----------------------------------------------------------------------------
# Patched copy of rtl/ and tb/
# ----------------------------------------------------------------------------

# The copy is kept while the sums of the sources and patches match its input
# stamp and the copy still matches its own sums. File dates are not used,
# since a fresh checkout postdates the copy. The copy is made beside the old
# one and moved into place, so a failed patch leaves no copy behind.
eco-sources:
	@set -e; \
	inputs="$$(find rtl tb -type f | LC_ALL=C sort | xargs sha1sum; sha1sum $(ECO_PATCHES))"; \
	if [ -d $(ECO_SOURCES) ] && [ "$$inputs" = "$$(cat $(ECO_BUILD)/inputs.sha1 2>/dev/null)" ] && \
	   (cd $(ECO_SOURCES) && sha1sum --check --quiet --strict $(ECO_BUILD)/copy.sha1 >/dev/null 2>&1); then \
	    echo "eco sources kept"; \
	else \
	    rm -rf $(ECO_SOURCES) $(ECO_SOURCES).new $(ECO_BUILD)/inputs.sha1 $(ECO_BUILD)/copy.sha1; \
	    mkdir -p $(ECO_SOURCES).new; \
	    cp -R rtl tb $(ECO_SOURCES).new/; \
	    for file in $(ECO_PATCHES); do \
	        echo "applying $$file"; \
	        patch -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	            -d $(ECO_SOURCES).new -i $(CURDIR)/$$file \
	            || { rm -rf $(ECO_SOURCES).new; echo "eco sources: $$file does not apply"; exit 1; }; \
	    done; \
	    (cd $(ECO_SOURCES).new && find rtl tb -type f | LC_ALL=C sort | xargs sha1sum) > $(ECO_BUILD)/copy.sha1; \
	    mv $(ECO_SOURCES).new $(ECO_SOURCES); \
	    echo "$$inputs" > $(ECO_BUILD)/inputs.sha1; \
	    echo "eco sources written to $(ECO_SOURCES)"; \
	fi

eco-clean:
	rm -rf $(ECO_BUILD)
