# Failing case of the scan simulation: the first flop of slice chain 3 is
# left out, so every unit chain through that slice chain is one bit short.
$1 == "chain" {
  chain = $2
}
chain == 3 && $1 == "flop" && !dropped {
  dropped = 1
  next
}
{
  print
}
