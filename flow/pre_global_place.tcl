# Before global placement: keep-outs as locked instances when the lane guide is on (flow/keepout.tcl)
source $::env(PTX_ROOT)/flow/keepout.tcl
ptx_keepouts_to_insts
