# release 2.1: STATUS.LINE_OVERRUN and ID.RELEASE 0x21 by a metal-only ECO
# on the routed 2.0 top, through its spare modules

ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_STAMPS = $(ECO2)/stamps

# the frozen sources, copied and patched
.PHONY: eco2-sources
eco2-sources: $(ECO2_STAMPS)/rtl $(ECO2_STAMPS)/tb
$(ECO2_STAMPS)/rtl: $(wildcard rtl/*.v) eco/rtl.patch FORCE
	@mkdir -p $(@D)
	@$(stamp_same) || { \
	  rm -rf $(ECO2_SRC)/rtl && mkdir -p $(ECO2_SRC) && cp -r rtl $(ECO2_SRC)/ && \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --quiet < eco/rtl.patch && \
	  $(stamp_write); }
$(ECO2_STAMPS)/tb: tb/criffel_lrc_tb.sv $(wildcard eco/tb.patch) FORCE
	@mkdir -p $(@D)
	@$(stamp_same) || { \
	  rm -rf $(ECO2_SRC)/tb && mkdir -p $(ECO2_SRC)/tb && cp tb/criffel_lrc_tb.sv $(ECO2_SRC)/tb/ && \
	  { test ! -f eco/tb.patch || patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --quiet < eco/tb.patch; } && \
	  $(stamp_write); }

include eco/eco2_tests.mk
