run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),utilization (%),cells
slice-1,2026-12-21,c0e1ba8,placed,-4.0,-6.0,27.4,,,2331.4,53.6,16209
slice-2,2026-12-21,343e276,placed,80.8,0.0,31.7,,,2365.0,53.9,16280
slice-3,2026-12-21,f53e3ca,placed,57.0,0.0,27.3,,,2368.5,53.9,16365
