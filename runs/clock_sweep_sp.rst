Clock sweep
===========

Written by ``make clock-sweep CLOCK_SWEEP_SET=full CLOCK_SWEEP_LEVEL=ostia_ddp_sp CLOCK_SWEEP_RECORD=1`` at commit 3ba7138-dirty on 2026-12-28 19:05 UTC, set ``full``.

65 of 65 configurations pass, 2340 of 2340 case runs. Result: PASS.

Periods and the phase are in ns.

======================  =========  =============  ==========  ==============  ======  ======  =========  ======  =============  =============
configuration           clk asked  clk simulated  ring asked  ring simulated  seed    phase   generator  passed  commit         failing cases
======================  =========  =============  ==========  ==============  ======  ======  =========  ======  =============  =============
clk6.000_ring40.0       6.0        6.000          40.0        40.000          210159  16.185  pass       36/36   3ba7138-dirty  none
clk6.000_ring39.6       6.0        6.000          39.6        39.600          19948   21.461  pass       36/36   3ba7138-dirty  none
clk6.000_ring40.4       6.0        6.000          40.4        40.400          48054   0.210   pass       36/36   3ba7138-dirty  none
clk6.250_ring40.0       6.25       6.250          40.0        40.000          986418  33.966  pass       36/36   3ba7138-dirty  none
clk6.250_ring39.6       6.25       6.250          39.6        39.600          98673   10.596  pass       36/36   3ba7138-dirty  none
clk6.250_ring40.4       6.25       6.250          40.4        40.400          877867  25.931  pass       36/36   3ba7138-dirty  none
clk6.667_ring40.0       6.667      6.668          40.0        40.000          455221  1.979   pass       36/36   3ba7138-dirty  none
clk6.667_ring39.6       6.667      6.668          39.6        39.600          711222  14.578  pass       36/36   3ba7138-dirty  none
clk6.667_ring40.4       6.667      6.668          40.4        40.400          166124  11.231  pass       36/36   3ba7138-dirty  none
clk7.143_ring40.0       7.143      7.144          40.0        40.000          806071  10.950  pass       36/36   3ba7138-dirty  none
clk7.143_ring39.6       7.143      7.144          39.6        39.600          239348  7.867   pass       36/36   3ba7138-dirty  none
clk7.143_ring40.4       7.143      7.144          40.4        40.400          516974  20.291  pass       36/36   3ba7138-dirty  none
clk8.000_ring40.0       8.0        8.000          40.0        40.000          617647  33.513  pass       36/36   3ba7138-dirty  none
clk8.000_ring39.6       8.0        8.000          39.6        39.600          300652  6.105   pass       36/36   3ba7138-dirty  none
clk8.000_ring40.4       8.0        8.000          40.4        40.400          166518  31.649  pass       36/36   3ba7138-dirty  none
clk8.400_ring40.0       8.4        8.400          40.0        40.000          570576  14.401  pass       36/36   3ba7138-dirty  none
clk8.400_ring39.6       8.4        8.400          39.6        39.600          97171   38.828  pass       36/36   3ba7138-dirty  none
clk8.400_ring40.4       8.4        8.400          40.4        40.400          980425  39.247  pass       36/36   3ba7138-dirty  none
clk9.000_ring40.0       9.0        9.000          40.0        40.000          223193  34.384  pass       36/36   3ba7138-dirty  none
clk9.000_ring39.6       9.0        9.000          39.6        39.600          100506  4.905   pass       36/36   3ba7138-dirty  none
clk9.000_ring40.4       9.0        9.000          40.4        40.400          975424  7.413   pass       36/36   3ba7138-dirty  none
clk10.000_ring40.0      10.0       10.000         40.0        40.000          700319  37.743  pass       36/36   3ba7138-dirty  none
clk10.000_ring39.6      10.0       10.000         39.6        39.600          135964  14.769  pass       36/36   3ba7138-dirty  none
clk10.000_ring40.4      10.0       10.000         40.4        40.400          616902  16.261  pass       36/36   3ba7138-dirty  none
fine_clk7.920_ring40.0  7.920      7.920          40.0        40.000          739645  29.925  pass       36/36   3ba7138-dirty  none
fine_clk7.924_ring40.0  7.924      7.924          40.0        40.000          523463  36.992  pass       36/36   3ba7138-dirty  none
fine_clk7.928_ring40.0  7.928      7.928          40.0        40.000          111433  15.249  pass       36/36   3ba7138-dirty  none
fine_clk7.932_ring40.0  7.932      7.932          40.0        40.000          619520  16.619  pass       36/36   3ba7138-dirty  none
fine_clk7.936_ring40.0  7.936      7.936          40.0        40.000          999226  25.138  pass       36/36   3ba7138-dirty  none
fine_clk7.940_ring40.0  7.940      7.940          40.0        40.000          87870   25.856  pass       36/36   3ba7138-dirty  none
fine_clk7.944_ring40.0  7.944      7.944          40.0        40.000          49796   24.816  pass       36/36   3ba7138-dirty  none
fine_clk7.948_ring40.0  7.948      7.948          40.0        40.000          159178  16.557  pass       36/36   3ba7138-dirty  none
fine_clk7.952_ring40.0  7.952      7.952          40.0        40.000          717315  1.968   pass       36/36   3ba7138-dirty  none
fine_clk7.956_ring40.0  7.956      7.956          40.0        40.000          624633  16.930  pass       36/36   3ba7138-dirty  none
fine_clk7.960_ring40.0  7.960      7.960          40.0        40.000          639743  36.671  pass       36/36   3ba7138-dirty  none
fine_clk7.964_ring40.0  7.964      7.964          40.0        40.000          323845  8.657   pass       36/36   3ba7138-dirty  none
fine_clk7.968_ring40.0  7.968      7.968          40.0        40.000          975691  7.943   pass       36/36   3ba7138-dirty  none
fine_clk7.972_ring40.0  7.972      7.972          40.0        40.000          150338  39.740  pass       36/36   3ba7138-dirty  none
fine_clk7.976_ring40.0  7.976      7.976          40.0        40.000          42552   23.288  pass       36/36   3ba7138-dirty  none
fine_clk7.980_ring40.0  7.980      7.980          40.0        40.000          689593  36.441  pass       36/36   3ba7138-dirty  none
fine_clk7.984_ring40.0  7.984      7.984          40.0        40.000          235139  35.744  pass       36/36   3ba7138-dirty  none
fine_clk7.988_ring40.0  7.988      7.988          40.0        40.000          228941  12.758  pass       36/36   3ba7138-dirty  none
fine_clk7.992_ring40.0  7.992      7.992          40.0        40.000          628612  23.219  pass       36/36   3ba7138-dirty  none
fine_clk7.996_ring40.0  7.996      7.996          40.0        40.000          692158  6.728   pass       36/36   3ba7138-dirty  none
fine_clk8.000_ring40.0  8.000      8.000          40.0        40.000          61275   1.301   pass       36/36   3ba7138-dirty  none
fine_clk8.004_ring40.0  8.004      8.004          40.0        40.000          16801   23.560  pass       36/36   3ba7138-dirty  none
fine_clk8.008_ring40.0  8.008      8.008          40.0        40.000          761711  11.443  pass       36/36   3ba7138-dirty  none
fine_clk8.012_ring40.0  8.012      8.012          40.0        40.000          68134   5.106   pass       36/36   3ba7138-dirty  none
fine_clk8.016_ring40.0  8.016      8.016          40.0        40.000          243356  11.155  pass       36/36   3ba7138-dirty  none
fine_clk8.020_ring40.0  8.020      8.020          40.0        40.000          557978  14.714  pass       36/36   3ba7138-dirty  none
fine_clk8.024_ring40.0  8.024      8.024          40.0        40.000          694176  14.432  pass       36/36   3ba7138-dirty  none
fine_clk8.028_ring40.0  8.028      8.028          40.0        40.000          993774  4.286   pass       36/36   3ba7138-dirty  none
fine_clk8.032_ring40.0  8.032      8.032          40.0        40.000          586535  22.577  pass       36/36   3ba7138-dirty  none
fine_clk8.036_ring40.0  8.036      8.036          40.0        40.000          874013  29.555  pass       36/36   3ba7138-dirty  none
fine_clk8.040_ring40.0  8.040      8.040          40.0        40.000          761561  23.239  pass       36/36   3ba7138-dirty  none
fine_clk8.044_ring40.0  8.044      8.044          40.0        40.000          165219  38.290  pass       36/36   3ba7138-dirty  none
fine_clk8.048_ring40.0  8.048      8.048          40.0        40.000          877869  35.117  pass       36/36   3ba7138-dirty  none
fine_clk8.052_ring40.0  8.052      8.052          40.0        40.000          40548   1.683   pass       36/36   3ba7138-dirty  none
fine_clk8.056_ring40.0  8.056      8.056          40.0        40.000          245982  9.445   pass       36/36   3ba7138-dirty  none
fine_clk8.060_ring40.0  8.060      8.060          40.0        40.000          477144  8.343   pass       36/36   3ba7138-dirty  none
fine_clk8.064_ring40.0  8.064      8.064          40.0        40.000          348642  24.208  pass       36/36   3ba7138-dirty  none
fine_clk8.068_ring40.0  8.068      8.068          40.0        40.000          809260  7.365   pass       36/36   3ba7138-dirty  none
fine_clk8.072_ring40.0  8.072      8.072          40.0        40.000          98277   21.044  pass       36/36   3ba7138-dirty  none
fine_clk8.076_ring40.0  8.076      8.076          40.0        40.000          63263   27.364  pass       36/36   3ba7138-dirty  none
fine_clk8.080_ring40.0  8.080      8.080          40.0        40.000          889758  27.360  pass       36/36   3ba7138-dirty  none
======================  =========  =============  ==========  ==============  ======  ======  =========  ======  =============  =============
