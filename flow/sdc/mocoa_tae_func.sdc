set sdc_mode func
source flow/sdc/mocoa_tae.sdc
