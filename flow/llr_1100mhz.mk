# ---------------------------------------------------------------
# llr_1100mhz.mk  Names and settings of the 1.1 GHz grade
# ---------------------------------------------------------------

# The grade is release 1.1's RTL, the patched sources of ECO 1, built
# anew from synthesis with the grade's constraints. Its layout stages are
# those of release 1.0.1, run by a second make in the grade's own
# folders, so that one set of scripts serves both.

GRADE                 := 1100mhz
GRADE_SUFFIX          := _$(GRADE)
GRADE_PERIOD_NS       := 0.909
GRADE_PORT            := build/llr_port$(GRADE_SUFFIX)
GRADE_TILE            := build/llr_tile$(GRADE_SUFFIX)
GRADE_DESIGNS         := build/llr$(GRADE_SUFFIX)/designs
GRADE_PORT_SDC        := constraints/llr_port$(GRADE_SUFFIX).func.sdc
GRADE_TILE_SDC        := constraints/llr_tile$(GRADE_SUFFIX).func.sdc

# Release 1.1's partition slot is 233.280 um high
GRADE_PORT_HEIGHT     := 233.28

GRADE_MAKE             = $(MAKE) --no-print-directory \
                         PORT=$(GRADE_PORT) TILE=$(GRADE_TILE) \
                         PORT_SDC=$(GRADE_PORT_SDC) TILE_SDC=$(GRADE_TILE_SDC) \
                         LAYOUT_SUFFIX=$(GRADE_SUFFIX) PARTITION_HEIGHT=$(GRADE_PORT_HEIGHT) \
                         PORT_SLOW_LIB=$(GRADE_PORT)/llr_port_slow.lib
