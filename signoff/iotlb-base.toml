# ----------------------------------------------------------------------------
# iotlb-base.toml   base revision files
# ----------------------------------------------------------------------------

[vars]
func_sdc = "constraints/iotlb_func.sdc"

[files]
synth = "build/iotlb/synth/iotlb.v"
odb   = "build/iotlb/final/iotlb.odb"
gds   = "build/iotlb/final/iotlb.gds"
