# ECO revision with the saturating combine, built from patched copies of rtl/ and tb/

ECO_SOURCES = build/eco/src
ECO_SIGNOFF_CONFIG = signoff/sardonyx_are_eco.toml
ECO_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-bench

# Fresh copy of the frozen sources with the patches on top
# A hunk that needs fuzz or looks already applied fails the rule, so the copy never drifts from the patch.
eco-sources: $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do \
		patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCES) \
			-i $(CURDIR)/$$file || { echo "ECO: $$file does not apply to rtl/ and tb/" >&2; exit 1; }; \
	done

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out build/signoff_eco_bench
