# Top-level synthesis, with both partitions as black boxes

export DESIGN_NAME = seg_top
export DESIGN_NICKNAME = seg_top
export SYNTH_BLACKBOXES = seg_bank seg_edit
include $(dir $(DESIGN_CONFIG))../synth.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
