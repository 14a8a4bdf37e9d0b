# Top-level synthesis, with both partitions as black boxes

export DESIGN_NAME = seg_top
export DESIGN_NICKNAME = seg_top
export SYNTH_BLACKBOXES = seg_bank seg_edit
# Arrays become one register a word before the memory passes (synth.tcl)
export SYNTH_MAP_ARRAYS = 1
include $(dir $(DESIGN_CONFIG))../synth.mk

# The partitions' SRAM views resolve the modules inside the black boxes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
