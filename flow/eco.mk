# Release 1.2: revision 2 of the register map, made as an ECO on release 1.1's
# routed database. The frozen design's sources are not edited: the patches in
# eco/ are applied to a copy under build/eco/src, whose RTL is synthesized and
# whose testbench the ECO's sign-off configuration runs.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)

.PHONY: eco-src

# the patched copy, made again on every call (a copy and three patches)
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model tests design.json $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - <$$p || { echo "eco-src: $$p does not apply"; exit 1; }; \
	done
	@echo "eco-src: $(ECO_PATCHES) applied in $(ECO_SRC)"
