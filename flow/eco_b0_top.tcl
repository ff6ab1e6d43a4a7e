# The b0 top's database: the a0 top's routed DEF read on the b0 bank's view
# (B0_BANK_VIEW) and the refill's, so that the top's database holds the bank
# master of the revision that it places. The b0 top's sign-off compares it
# with the a0 top's database as its frozen start. B0_TOP_OUT names the
# database written.
source [file dirname [info script]]/common.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(B0_BANK_VIEW)
read_lef $root/build/wqu_refill/final/wqu_refill.lef
read_def $build/6_final.def
write_db $::env(B0_TOP_OUT)
