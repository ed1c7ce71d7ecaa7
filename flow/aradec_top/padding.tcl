# ----------------------------------------------------------------------------
# padding.tcl
# Legalizer padding of the loader and dispatch cells
# ----------------------------------------------------------------------------

# Run 24 overflowed global routing by 67 on the tiles beside the loader and
# dispatch cells at the west end of their stretch (x 150 to 260 um), where
# about 120 of their cells had packed under the partitions' configuration
# pins, and nearly every net through those tiles was a local one of the two
# units or their bus to the partitions. Two sites on each side of each of
# their cells spread their pins. Padding every cell of the top in global
# placement as well left ten merger cells without a legal site at the east
# end of the channel, so the padding is the legalizer's and these units'
# only. It lives in the session, so each stage that legalizes sets it.
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_loader/* [$inst getName]] || [string match u_dispatch/* [$inst getName]] } {
    dpl::set_padding_inst $inst 2 2
    incr padded
  }
}
utl::info FLW 915 "Legalizer padding of two sites on $padded loader and dispatch cells"
