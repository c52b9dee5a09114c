# After global placement: the keep-outs back as blockages and the lane guide released
# (flow/keepout.tcl), then scan stitching
source $::env(PTX_ROOT)/flow/keepout.tcl
ptx_insts_to_keepouts
ptx_release_guide
source $::env(PTX_ROOT)/flow/scan.tcl
