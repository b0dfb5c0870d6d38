# Liberty model of emip_top with every arc of smp_valid at 0.5 ns
/pin("smp_valid")/,/^    }/ s/values("[^"]*")/values("0.50000")/
