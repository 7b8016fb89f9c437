Run 118: 172.4 mW, supply 1.2 V

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Rail
     - Worst drop
     - At 1.25 times
     - Limit at 1.25 times
     - Worst node
   * - VDD
     - 7.1 mV, 0.59%
     - 8.9 mV, 0.74%
     - 24.0 mV, 2%
     - ``FILLER_209_3025`` (1472.4, 812.7)
   * - VSS
     - 6.4 mV, 0.53%
     - 8.0 mV, 0.67%
     - 24.0 mV, 2%
     - ``FILLER_209_3011`` (1467.4, 816.5)

.. list-table:: Current per tap and TopVia2 cuts at 1.25 times
   :header-rows: 1

   * - Rail
     - Edge
     - Tap (x, y) um
     - Width
     - Current
     - At 1.25 times
     - Cuts at 10 mA
     - Cuts at 6 mA
   * - VDD
     - south
     - (435.20, 5.00)
     - 10.00 um
     - 21.8 mA
     - 27.3 mA
     - 3
     - 5
   * - VDD
     - north
     - (435.20, 1684.66)
     - 16.00 um
     - 28.5 mA
     - 35.7 mA
     - 4
     - 6
   * - VDD
     - south
     - (1325.60, 5.00)
     - 10.00 um
     - 19.6 mA
     - 24.5 mA
     - 3
     - 5
   * - VDD
     - north
     - (1325.60, 1684.66)
     - 16.00 um
     - 17.2 mA
     - 21.5 mA
     - 3
     - 4
   * - VDD
     - south
     - (2216.00, 5.00)
     - 10.00 um
     - 25.2 mA
     - 31.4 mA
     - 4
     - 6
   * - VDD
     - north
     - (2216.00, 1684.66)
     - 16.00 um
     - 31.4 mA
     - 39.2 mA
     - 4
     - 7
   * - VSS
     - south
     - (455.20, 5.00)
     - 16.00 um
     - 27.9 mA
     - 34.9 mA
     - 4
     - 6
   * - VSS
     - north
     - (455.20, 1684.66)
     - 10.00 um
     - 24.5 mA
     - 30.6 mA
     - 4
     - 6
   * - VSS
     - south
     - (1345.60, 5.00)
     - 16.00 um
     - 18.0 mA
     - 22.5 mA
     - 3
     - 4
   * - VSS
     - north
     - (1345.60, 1684.66)
     - 10.00 um
     - 19.4 mA
     - 24.3 mA
     - 3
     - 5
   * - VSS
     - south
     - (2236.00, 5.00)
     - 16.00 um
     - 29.4 mA
     - 36.7 mA
     - 4
     - 7
   * - VSS
     - north
     - (2236.00, 1684.66)
     - 10.00 um
     - 24.5 mA
     - 30.6 mA
     - 4
     - 6

.. list-table:: Worst grid item per layer at 1.25 times against 60% of the LEF limit
   :header-rows: 1

   * - Rail
     - Layer
     - Items
     - Over
     - Worst
     - Share
     - Where
   * - VDD
     - Metal1
     - 168409
     - 0
     - 0.318 mA/um
     - 53%
     - strap 0.44 um wide, (1487.68, 812.70) to (1488.66, 812.70)
   * - VDD
     - Via1
     - 7152
     - 0
     - 0.0455 mA a cut
     - 19%
     - 2 cuts at (1492.55, 812.70)
   * - VDD
     - Via2
     - 7152
     - 0
     - 0.0455 mA a cut
     - 19%
     - 2 cuts at (1492.55, 812.70)
   * - VDD
     - Via3
     - 7152
     - 0
     - 0.0455 mA a cut
     - 19%
     - 2 cuts at (1492.55, 812.70)
   * - VDD
     - Metal4
     - 878
     - 0
     - 0.298 mA/um
     - 25%
     - via-metal 4.42 um wide, (2164.19, 1354.83) to (2167.07, 1354.83)
   * - VDD
     - Via4
     - 8164
     - 0
     - 0.0455 mA a cut
     - 19%
     - 2 cuts at (1492.55, 812.70)
   * - VDD
     - Metal5
     - 8546
     - 0
     - 0.729 mA/um
     - 61%
     - strap 19.50 um wide, (2221.46, 7.68) to (2224.76, 7.68)
   * - VDD
     - TopVia1
     - 8408
     - 0
     - 0.234 mA a cut
     - 28%
     - 36 cuts at (2216.00, 20.39)
   * - VDD
     - TopMetal1
     - 10729
     - 0
     - 1.65 mA/um
     - 18%
     - strap 6.00 um wide, (2222.65, 1675.02) to (2232.65, 1675.02)
   * - VSS
     - Metal1
     - 161933
     - 0
     - 0.244 mA/um
     - 41%
     - strap 0.44 um wide, (2220.17, 189.00) to (2224.12, 189.00)
   * - VSS
     - Via1
     - 7150
     - 0
     - 0.0386 mA a cut
     - 16%
     - 2 cuts at (1345.60, 68.04)
   * - VSS
     - Via2
     - 7150
     - 0
     - 0.0386 mA a cut
     - 16%
     - 2 cuts at (1345.60, 68.04)
   * - VSS
     - Via3
     - 7150
     - 0
     - 0.0386 mA a cut
     - 16%
     - 2 cuts at (1345.60, 68.04)
   * - VSS
     - Metal4
     - 1010
     - 0
     - 0.292 mA/um
     - 24%
     - via-metal 4.42 um wide, (459.04, 290.63) to (461.92, 290.63)
   * - VSS
     - Via4
     - 8246
     - 0
     - 0.0386 mA a cut
     - 16%
     - 2 cuts at (1345.60, 68.04)
   * - VSS
     - Metal5
     - 8733
     - 0
     - 0.533 mA/um
     - 44%
     - strap 3.00 um wide, (2241.46, 32.68) to (2245.68, 32.68)
   * - VSS
     - TopVia1
     - 8394
     - 0
     - 0.234 mA a cut
     - 28%
     - 36 cuts at (2236.00, 1669.27)
   * - VSS
     - TopMetal1
     - 10774
     - 0
     - 1.65 mA/um
     - 18%
     - strap 6.00 um wide, (462.65, 14.64) to (472.65, 14.64)

Three worst grid items per layer at 1.25 times:

::

   VDD Metal1     0.318 mA/um     strap 0.44 um wide, (1487.68, 812.70) to (1488.66, 812.70)
   VDD Metal1     0.316 mA/um     strap 0.44 um wide, (1482.88, 812.70) to (1484.82, 812.70)
   VDD Metal1     0.315 mA/um     strap 0.44 um wide, (1478.67, 812.70) to (1482.62, 812.70)
   VDD Via1      0.0455 mA a cut  2 cuts at (1492.55, 812.70)
   VDD Via1      0.0427 mA a cut  2 cuts at (1325.60, 910.98)
   VDD Via1      0.0414 mA a cut  2 cuts at (1325.60, 926.10)
   VDD Via2      0.0455 mA a cut  2 cuts at (1492.55, 812.70)
   VDD Via2      0.0427 mA a cut  2 cuts at (1325.60, 910.98)
   VDD Via2      0.0414 mA a cut  2 cuts at (1325.60, 926.10)
   VDD Via3      0.0455 mA a cut  2 cuts at (1492.55, 812.70)
   VDD Via3      0.0427 mA a cut  2 cuts at (1325.60, 910.98)
   VDD Via3      0.0414 mA a cut  2 cuts at (1325.60, 926.10)
   VDD Metal4     0.298 mA/um     via-metal 4.42 um wide, (2164.19, 1354.83) to (2167.07, 1354.83)
   VDD Metal4     0.286 mA/um     via-metal 4.42 um wide, (2606.51, 1354.83) to (2609.26, 1354.83)
   VDD Metal4     0.276 mA/um     via-metal 4.42 um wide, (430.40, 1354.83) to (433.28, 1354.83)
   VDD Via4      0.0455 mA a cut  2 cuts at (1492.55, 812.70)
   VDD Via4      0.0427 mA a cut  2 cuts at (1325.60, 910.98)
   VDD Via4      0.0414 mA a cut  2 cuts at (1325.60, 926.10)
   VDD Metal5     0.729 mA/um     strap 19.50 um wide, (2221.46, 7.68) to (2224.76, 7.68)
   VDD Metal5     0.708 mA/um     strap 3.00 um wide, (2206.34, 1654.20) to (2208.86, 1654.20)
   VDD Metal5      0.69 mA/um     strap 19.50 um wide, (1334.36, 7.68) to (1335.60, 11.75)
   VDD TopVia1    0.234 mA a cut  36 cuts at (2216.00, 20.39)
   VDD TopVia1    0.206 mA a cut  18 cuts at (2225.18, 6.00)
   VDD TopVia1    0.205 mA a cut  36 cuts at (435.20, 20.39)
   VDD TopMetal1   1.65 mA/um     strap 6.00 um wide, (2222.65, 1675.02) to (2232.65, 1675.02)
   VDD TopMetal1   1.65 mA/um     strap 6.00 um wide, (2232.65, 1675.02) to (2242.65, 1675.02)
   VDD TopMetal1   1.65 mA/um     strap 6.00 um wide, (2242.65, 1675.02) to (2252.65, 1675.02)
   VSS Metal1     0.244 mA/um     strap 0.44 um wide, (2220.17, 189.00) to (2224.12, 189.00)
   VSS Metal1     0.244 mA/um     strap 0.44 um wide, (2103.15, 189.00) to (2104.22, 189.00)
   VSS Metal1     0.242 mA/um     strap 0.44 um wide, (2146.27, 189.00) to (2150.30, 189.00)
   VSS Via1      0.0386 mA a cut  2 cuts at (1345.60, 68.04)
   VSS Via1      0.0382 mA a cut  2 cuts at (1345.60, 52.92)
   VSS Via1      0.0373 mA a cut  2 cuts at (1345.60, 839.16)
   VSS Via2      0.0386 mA a cut  2 cuts at (1345.60, 68.04)
   VSS Via2      0.0382 mA a cut  2 cuts at (1345.60, 52.92)
   VSS Via2      0.0373 mA a cut  2 cuts at (1345.60, 839.16)
   VSS Via3      0.0386 mA a cut  2 cuts at (1345.60, 68.04)
   VSS Via3      0.0382 mA a cut  2 cuts at (1345.60, 52.92)
   VSS Via3      0.0373 mA a cut  2 cuts at (1345.60, 839.16)
   VSS Metal4     0.292 mA/um     via-metal 4.42 um wide, (459.04, 290.63) to (461.92, 290.63)
   VSS Metal4     0.261 mA/um     via-metal 4.42 um wide, (2573.74, 290.63) to (2576.62, 290.63)
   VSS Metal4     0.251 mA/um     via-metal 4.42 um wide, (2573.74, 1345.98) to (2576.62, 1345.98)
   VSS Via4      0.0386 mA a cut  2 cuts at (1345.60, 68.04)
   VSS Via4      0.0382 mA a cut  2 cuts at (1345.60, 52.92)
   VSS Via4      0.0373 mA a cut  2 cuts at (1345.60, 839.16)
   VSS Metal5     0.533 mA/um     strap 3.00 um wide, (2241.46, 32.68) to (2245.68, 32.68)
   VSS Metal5      0.53 mA/um     strap 3.00 um wide, (2223.20, 32.68) to (2228.86, 32.68)
   VSS Metal5      0.49 mA/um     strap 3.00 um wide, (2241.46, 62.68) to (2245.68, 62.68)
   VSS TopVia1    0.234 mA a cut  36 cuts at (2236.00, 1669.27)
   VSS TopVia1    0.232 mA a cut  36 cuts at (455.20, 1669.27)
   VSS TopVia1    0.141 mA a cut  36 cuts at (2291.65, 1669.27)
   VSS TopMetal1   1.65 mA/um     strap 6.00 um wide, (462.65, 14.64) to (472.65, 14.64)
   VSS TopMetal1   1.65 mA/um     strap 6.00 um wide, (472.65, 14.64) to (482.65, 14.64)
   VSS TopMetal1   1.65 mA/um     strap 6.00 um wide, (482.65, 14.64) to (492.65, 14.64)
