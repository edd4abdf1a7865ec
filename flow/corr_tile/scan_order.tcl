# Each chain runs north up the west half of its slice and back south down the
# east half, so that it starts and ends near the south edge, where the scan
# pins are
proc chain_order {flops} {
  set middle [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$middle - 1}]] 1 0] \
    [serpentine [lrange $flops $middle end] 0 0]]
}
