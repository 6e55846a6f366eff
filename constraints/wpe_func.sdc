set wpe_mode func
source constraints/wpe.sdc
