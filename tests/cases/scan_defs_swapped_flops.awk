# Failing case of the scan chain definitions: the second and third flops of
# slice chain 2 trade places, so the file no longer follows the netlist.
$1 == "chain" {
  chain = $2
  seen = 0
}
chain == 2 && $1 == "flop" {
  seen++
  if (seen == 2) {
    held = $0
    next
  }
  if (seen == 3) {
    print
    print held
    next
  }
}
{
  print
}
