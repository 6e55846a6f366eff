set wpe_mode shift
source constraints/wpe.sdc
