set sdc_mode bist
source flow/sdc/mocoa_tae.sdc
