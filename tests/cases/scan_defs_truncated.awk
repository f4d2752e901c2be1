# Failing case of the scan chain definitions: the file stops halfway through
# slice chain 7, as a stitch run that died while writing would leave it.
$1 == "chain" && $2 == 7 {
  last = 1
}
last && $1 == "flop" && ++flops > 300 {
  exit
}
{
  print
}
