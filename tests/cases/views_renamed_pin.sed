# LEF abstract of emip_top with a renamed pin and an outline 6.4 um too narrow
s/^  PIN smp_valid$/  PIN smp_valid_n/
s/^  END smp_valid$/  END smp_valid_n/
s/^\(  SIZE \)[0-9.]*/\12840.000/
