# written by scripts/eco_frozen.py from the functional ECO's report (make eco-frozen-update)
[frozen]
start = "build/pts_top/results/asap7/pts_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "release 1.1 adds OCCURRENCES and REVISION by a functional ECO on release 1.0's routed top; the 80 new registers join the clock tree, and the 202 cells of the replaced read-data cones and their hold buffers are removed"
except = [
    'u_feeder.search_occurrences_active\[0\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[10\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[11\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[12\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[13\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[14\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[15\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[1\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[2\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[3\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[4\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[5\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[6\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[7\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[8\]$_DFFE_PP_',
    'u_feeder.search_occurrences_active\[9\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[0\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[1\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[2\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[3\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[4\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[5\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[6\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[0\]\[7\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[0\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[1\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[2\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[3\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[4\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[5\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[6\]$_DFFE_PP_',
    'u_packet.bank_ga_count\[1\]\[7\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[0\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[1\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[2\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[3\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[4\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[5\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[6\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[0\]\[7\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[0\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[1\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[2\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[3\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[4\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[5\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[6\]$_DFFE_PP_',
    'u_packet.bank_gb_count\[1\]\[7\]$_DFFE_PP_',
    'u_result.occurrences\[0\]$_DFFE_PP_',
    'u_result.occurrences\[10\]$_DFFE_PP_',
    'u_result.occurrences\[11\]$_DFFE_PP_',
    'u_result.occurrences\[12\]$_DFFE_PP_',
    'u_result.occurrences\[13\]$_DFFE_PP_',
    'u_result.occurrences\[14\]$_DFFE_PP_',
    'u_result.occurrences\[15\]$_DFFE_PP_',
    'u_result.occurrences\[1\]$_DFFE_PP_',
    'u_result.occurrences\[2\]$_DFFE_PP_',
    'u_result.occurrences\[3\]$_DFFE_PP_',
    'u_result.occurrences\[4\]$_DFFE_PP_',
    'u_result.occurrences\[5\]$_DFFE_PP_',
    'u_result.occurrences\[6\]$_DFFE_PP_',
    'u_result.occurrences\[7\]$_DFFE_PP_',
    'u_result.occurrences\[8\]$_DFFE_PP_',
    'u_result.occurrences\[9\]$_DFFE_PP_',
    'u_result.res_occurrences\[0\]$_DFFE_PP_',
    'u_result.res_occurrences\[10\]$_DFFE_PP_',
    'u_result.res_occurrences\[11\]$_DFFE_PP_',
    'u_result.res_occurrences\[12\]$_DFFE_PP_',
    'u_result.res_occurrences\[13\]$_DFFE_PP_',
    'u_result.res_occurrences\[14\]$_DFFE_PP_',
    'u_result.res_occurrences\[15\]$_DFFE_PP_',
    'u_result.res_occurrences\[1\]$_DFFE_PP_',
    'u_result.res_occurrences\[2\]$_DFFE_PP_',
    'u_result.res_occurrences\[3\]$_DFFE_PP_',
    'u_result.res_occurrences\[4\]$_DFFE_PP_',
    'u_result.res_occurrences\[5\]$_DFFE_PP_',
    'u_result.res_occurrences\[6\]$_DFFE_PP_',
    'u_result.res_occurrences\[7\]$_DFFE_PP_',
    'u_result.res_occurrences\[8\]$_DFFE_PP_',
    'u_result.res_occurrences\[9\]$_DFFE_PP_',
    '_08871_',
    '_08879_',
    '_08880_',
    '_08881_',
    '_08882_',
    '_08883_',
    '_08884_',
    '_08885_',
    '_08886_',
    '_08887_',
    '_08888_',
    '_08889_',
    '_08890_',
    '_08891_',
    '_08892_',
    '_08893_',
    '_08894_',
    '_08895_',
    '_08896_',
    '_08897_',
    '_08898_',
    '_08899_',
    '_08900_',
    '_08903_',
    '_08904_',
    '_08905_',
    '_08906_',
    '_08907_',
    '_08908_',
    '_08909_',
    '_08910_',
    '_08912_',
    '_08913_',
    '_08914_',
    '_08916_',
    '_08917_',
    '_08918_',
    '_08919_',
    '_08920_',
    '_08921_',
    '_08922_',
    '_08923_',
    '_08924_',
    '_08925_',
    '_08926_',
    '_08927_',
    '_08928_',
    '_08930_',
    '_08931_',
    '_08932_',
    '_08934_',
    '_08935_',
    '_08936_',
    '_08937_',
    '_08938_',
    '_08939_',
    '_08940_',
    '_08941_',
    '_08942_',
    '_08943_',
    '_08944_',
    '_08945_',
    '_08946_',
    '_08947_',
    '_08948_',
    '_08949_',
    '_08950_',
    '_08952_',
    '_08953_',
    '_08954_',
    '_08955_',
    '_08956_',
    '_08957_',
    '_08958_',
    '_08959_',
    '_08960_',
    '_08961_',
    '_08962_',
    'load_slew6112',
    'load_slew6113',
    'load_slew6146',
    'load_slew6147',
    'load_slew6148',
    'load_slew6206',
    'load_slew6207',
    'load_slew6208',
    'load_slew6746',
    'load_slew6747',
    'load_slew6749',
    'load_slew7127',
    'load_slew7129',
    'load_slew7137',
    'load_slew7138',
    'load_slew7139',
    'load_slew7140',
    'load_slew7141',
    'load_slew7142',
    'load_slew7143',
    'load_slew7175',
    'load_slew7176',
    'load_slew7186',
    'load_slew7192',
    'load_slew7337',
    'load_slew7338',
    'load_slew7339',
    'load_slew7340',
    'load_slew7341',
    'load_slew7342',
    'load_slew7343',
    'load_slew7430',
    'load_slew7489',
    'load_slew7490',
    'load_slew7491',
    'load_slew7492',
    'load_slew7493',
    'load_slew7618',
    'load_slew7642',
    'load_slew7656',
    'load_slew7657',
    'load_slew8246',
    'load_slew8259',
    'load_slew8273',
    'load_slew8449',
    'load_slew8450',
    'load_slew8457',
    'max_length7122',
    'rebuffer1020',
    'rebuffer1403',
    'rebuffer1567',
    'rebuffer1568',
    'rebuffer1569',
    'rebuffer1570',
    'rebuffer1571',
    'rebuffer1573',
    'rebuffer1574',
    'rebuffer1575',
    'rebuffer1576',
    'rebuffer1577',
    'rebuffer1578',
    'rebuffer1579',
    'rebuffer1580',
    'rebuffer1892',
    'rebuffer2276',
    'rebuffer2278',
    'rebuffer2426',
    'rebuffer2536',
    'rebuffer2537',
    'rebuffer2538',
    'rebuffer2539',
    'rebuffer2540',
    'rebuffer2541',
    'rebuffer2627',
    'rebuffer659',
    'rebuffer660',
    'rebuffer661',
    'rebuffer662',
    'rebuffer663',
    'rebuffer664',
    'rebuffer665',
    'rebuffer666',
    'rebuffer667',
    'rebuffer668',
    'rebuffer669',
    'rebuffer670',
    'rebuffer671',
    'rebuffer672',
    'rebuffer673',
    'rebuffer674',
    'rebuffer675',
    'rebuffer676',
    'rebuffer677',
    'rebuffer678',
    'rebuffer679',
    'rebuffer680',
    'rebuffer681',
    'rebuffer682',
    'rebuffer683',
    'rebuffer684',
    'rebuffer685',
    'rebuffer686',
    'rebuffer687',
    'rebuffer688',
    'rebuffer689',
    'rebuffer690',
    'rebuffer691',
    'rebuffer692',
    'rebuffer693',
    'rebuffer694',
    'rebuffer695',
    'rebuffer696',
    'rebuffer697',
    'rebuffer698',
    'rebuffer699',
    'rebuffer700',
    'rebuffer701',
    'rebuffer702',
    'rebuffer703',
    'rebuffer704',
    'rebuffer705',
    'rebuffer706',
    'rebuffer709',
    'rebuffer710'
]
