# Steering fences
# The fences of the floorplan hold their units for global placement alone, and go before the spare
# cells and the first legalization. The detailed placer keeps every cell outside a fence's group out
# of the fence, so the spares and the buffers that repair and the clock tree add among its cells
# would be pushed out.
foreach fence_name {peak_detector flop_stages register_file} {
  set fence_group [[ord::get_db_block] findGroup $fence_name]
  if {$fence_group ne "NULL"} {
    set fence_region [$fence_group getRegion]
    odb::dbGroup_destroy $fence_group
    if {$fence_region ne "NULL"} {
      odb::dbRegion_destroy $fence_region
    }
    utl::info FLW 937 "Fence $fence_name released."
  }
}

