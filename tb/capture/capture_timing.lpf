# harness pins on front-end sites, the image's own pins come from constraints/drfm.lpf
LOCATE COMP "sys_chain_in" SITE "T18";
IOBUF PORT "sys_chain_in" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_chain_in" SITE "U19";
IOBUF PORT "adc_chain_in" IO_TYPE=LVCMOS25;
LOCATE COMP "sys_fold" SITE "T20";
IOBUF PORT "sys_fold" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_fold" SITE "P18";
IOBUF PORT "adc_fold" IO_TYPE=LVCMOS25;
