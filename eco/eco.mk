# Release 1.2's functional change, made as an ECO: the RTL in rtl/ and the bench in tb/
# stay frozen, and eco/rtl.patch and eco/bench.patch are applied to copies of them under
# build/eco/src, which the ECO's design files (designs/qm_slice_eco.json,
# designs/qm_top_eco.json) and sign-off configurations name.

ECO_BUILD   = $(BUILD)/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_APPLIED = $(ECO_SRC)/applied

# the slice's RTL files, patched, in the order of the base synthesis
ECO_SLICE_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))
ECO_SLICE_SYNTH   = $(ECO_BUILD)/slice/synth
ECO_SLICE_NETLIST = $(ECO_SLICE_SYNTH)/qm_slice.v

.PHONY: eco-src eco-rtl-top eco-rtl-slice eco-synth-slice

eco-src: $(ECO_APPLIED)

# A fresh copy, patched again only when a patch or a source has changed. A patch that does
# not apply exactly (no fuzz) stops the build.
$(ECO_APPLIED): $(ECO_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch_file in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

# RTL-level sign-off of the patched RTL and bench at both levels
eco-rtl-top: $(ECO_APPLIED)
	signoff run signoff/qm_top_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_rtl_top

eco-rtl-slice: $(ECO_APPLIED)
	signoff run signoff/qm_slice_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_rtl_slice

# The patched slice synthesized with the base's settings (the recipe of tools/flow.mk), for
# the layout's ECO and the sign-off's files.synth
eco-synth-slice: $(ECO_SLICE_NETLIST)

$(ECO_SLICE_NETLIST): $(ECO_APPLIED) $(SLICE_SDC) tools/synth.tcl
	$(call slice_synthesis,$(ECO_SLICE_SYNTH),$(ECO_SLICE_RTL))
