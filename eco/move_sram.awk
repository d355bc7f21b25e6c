# Move one SRAM of a DEF by 10 um
# A copy with this edit must fail the layout comparison.
$1 == "-" && $3 ~ /^RM_IHPSG13_/ && !moved {
  $7 = $7 + 10000
  moved = 1
}
{ print }
END {
  if (!moved) {
    print "move_sram: no SRAM found" > "/dev/stderr"
    exit 1
  }
}
