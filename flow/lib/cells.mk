# ----------------------------------------------------------------------------
# cells.mk
# Standard-cell LEF with the wide fillers
# ----------------------------------------------------------------------------

# The platform's cell LEF leaves out sg13g2_fill_4 and sg13g2_fill_8, which
# the kit's own LEF and the platform's GDS hold. Their Activ covers 34% and
# 37% of their area against 29% for sg13g2_fill_2, so the filler placer
# takes them to meet the global Activ density (AFil.g). The flow reads a
# run-time copy of the platform's LEF with the two cells added, written once
# per work folder.
PLATFORM_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
KIT_CELL_LEF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
FILL_LEF          = $(WORK_HOME)/lef/sg13g2_stdcell_fill.lef

export SC_LEF = $(FILL_LEF)

$(shell test -s $(FILL_LEF) || { mkdir -p $(dir $(FILL_LEF)) && \
  sed '/^END LIBRARY/,$$d' $(PLATFORM_CELL_LEF) > $(FILL_LEF).$$$$ && \
  sed -n '/^MACRO sg13g2_fill_4/,/^END sg13g2_fill_8/p' $(KIT_CELL_LEF) >> $(FILL_LEF).$$$$ && \
  echo 'END LIBRARY' >> $(FILL_LEF).$$$$ && mv $(FILL_LEF).$$$$ $(FILL_LEF); })

export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
