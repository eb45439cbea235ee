# Spare group with one flop taken into use

# A spare group of one tie-low cell and two scan flops goes in before the first endmodule.
# Flop 1 takes the D net of the first functional scan flop, as a metal fix that makes a
# spare into a register bit would, while its SI, SE and CLK stay on the tie net and it
# joins no chain. Flop 0 stays a spare.
$1 ~ /^SDFH/ && $2 !~ /^spare_/ && !source { in_flop = 1 }
in_flop && match($0, /\.D\([^)]*\)/) { source = substr($0, RSTART + 3, RLENGTH - 4) }
in_flop && /;/ { in_flop = 0 }
/^endmodule/ && !added && source != "" {
  print " wire spare_apb_99_lo;"
  print " TIELOx1_ASAP7_75t_L spare_apb_99_tielo (.L(spare_apb_99_lo));"
  print " SDFHx1_ASAP7_75t_L spare_apb_99_flop_0 (.CLK(spare_apb_99_lo),"
  print "    .D(spare_apb_99_lo),"
  print "    .SE(spare_apb_99_lo),"
  print "    .SI(spare_apb_99_lo));"
  print " SDFHx1_ASAP7_75t_L spare_apb_99_flop_1 (.CLK(spare_apb_99_lo),"
  print "    .D(" source "),"
  print "    .SE(spare_apb_99_lo),"
  print "    .SI(spare_apb_99_lo));"
  added = 1
}
{ print }
END { print "used spares added: " added + 0 ", D on " source > "/dev/stderr" }
