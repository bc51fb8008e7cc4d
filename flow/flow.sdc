# Flow constraints

# Leave scan_en free so that shift paths get hold repair too
set scan_en_free 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
