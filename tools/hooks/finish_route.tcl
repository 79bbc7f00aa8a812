# laypnr: mends the markers that detailed routing leaves, such as a spacing marker
# at the corner where the row-above and tile buffers abut, and fails on any left.
set left [finish_route]
if {$left > 0} {
  utl::error FLW 991 "$left routing markers left after finish_route"
}
