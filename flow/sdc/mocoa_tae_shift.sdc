set sdc_mode shift
source flow/sdc/mocoa_tae.sdc
