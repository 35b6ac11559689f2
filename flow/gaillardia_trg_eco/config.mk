include $(dir $(lastword $(MAKEFILE_LIST)))../gaillardia_trg/config.mk

# SOURCES
# The release's RTL with the patches of eco/ applied, in the copy that make eco-source writes
ECO_SOURCE = $(PROJECT_ROOT)/build/eco/src
export VERILOG_FILES = $(ECO_SOURCE)/rtl/common/gaillardia_pkg.sv \
                       $(filter-out %/gaillardia_pkg.sv %/sram_2p_256x32.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
