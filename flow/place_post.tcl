# After global placement

# Fence the MOSI registers beside their pad, then stitch the scan chains by location
source flow/mosi_region.tcl
source flow/scan_stitch.tcl
