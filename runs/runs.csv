run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice-1,peu_slice,9d24c40,place,-152.6,-13751,-13.8,,,11252,runs/peu_slice/synthesis.rst
slice-2,peu_slice,9d24c40,place,43.5,0,-5.1,,,11443,runs/peu_slice/synthesis.rst
slice-3,peu_slice,069a24c,place,44.9,0,-5.3,,,11228,runs/peu_slice/synthesis.rst
slice-4,peu_slice,069a24c,place,40.4,0,-14.1,,,10920,runs/peu_slice/synthesis.rst
slice-5,peu_slice,82b302f,place,39.5,0,-14.4,0,,9842,runs/peu_slice/first_placement.rst
slice-6,peu_slice,f4a2dc2,place,9.3,0,-14.4,,,9852,runs/peu_slice/first_placement.rst
slice-7,peu_slice,44493cd,place,76.0,0,-14.2,0,,9825,runs/peu_slice/first_placement.rst
slice-8,peu_slice,1276750,place,76.0,0,-14.2,0,,9825,runs/peu_slice/first_placement.rst
top-1,peu,b700f9e,grt,-540.6,-17946,,3424,,,runs/peu/first_placement.rst
top-2,peu,b700f9e,grt,-121.3,-609.4,-178.9,0,,,runs/peu/first_placement.rst
top-3,peu,b700f9e,grt,-85.2,-390.7,-145.9,0,,5253,runs/peu/first_placement.rst
top-4,peu,306cfa5,place,-76.9,-329.0,-147.0,,,5172,runs/peu/first_placement.rst
top-5,peu,306cfa5,grt,-76.9,-329.0,-147.0,0,,5172,runs/peu/first_placement.rst
top-6,peu,35fea20,grt,-76.4,-387.6,-147.6,0,,5171,runs/peu/first_placement.rst
slice-9,peu_slice,uncommitted,cts,14.5,0,9.8,,,,runs/peu_slice/clock_tree.rst
slice-10,peu_slice,a8e1359,cts,46.1,0,9.8,,,,runs/peu_slice/clock_tree.rst
slice-11,peu_slice,a8e1359,final,60.2,0,0.0,0,0,10296,runs/peu_slice/route.rst
slice-12,peu_slice,3b2d87a,final,60.2,0,3.8,0,0,10296,runs/peu_slice/signoff.rst
top-7,peu,0dceea8,place,-65.8,-173.8,1.3,,,,runs/peu/partition_views.rst
top-8,peu,9a7b586,place,-112.8,-112.8,1.5,,,,runs/peu/partition_views.rst
top-9,peu,58e9b42,place,1.3,0,1.3,,,,runs/peu/partition_views.rst
slice-13,peu_slice,f719d55,final,60.2,0,3.8,0,0,10296,runs/peu_slice/signoff.rst
top-10,peu,ec75739,cts,-346.1,-24230,,,,,runs/peu/clock_tree.rst
top-11,peu,f719d55,cts,-130.6,-18252,8.0,,,,runs/peu/clock_tree.rst
top-12,peu,14d1fdd,grt-stopped,-55.1,-15601,8.0,236,,,runs/peu/clock_tree.rst
slice-12-eco,peu_slice,de40ac6,eco,61.0,0,9.8,,0,10327,runs/peu_slice/eco.rst
slice-14,peu_slice,df6153d,final,60.2,0,3.8,0,0,10296,runs/peu_slice/eco.rst
slice-14-eco,peu_slice,07809fb,eco,63.6,0,11.3,,0,10337,runs/peu_slice/signoff.rst
slice-14-eco-rerun,peu_slice,4fe176f,eco-rerun-identical,63.6,,11.3,,0,,runs/peu_slice/eco.rst
top-13,peu,d6c65ad,grt,-84.3,-550,8.0,0,,,runs/peu/route.rst
top-14,peu,d6c65ad,place-stopped,,,,,,,runs/peu/route.rst
top-15,peu,299b326,grt,-41.7,-804,8.0,0,,,runs/peu/route.rst
top-16,peu,07809fb,cts-stopped,-43.9,-1777,,,,,runs/peu/route.rst
top-17,peu,bd641c6,cts-failed,,,,,,,runs/peu/route.rst
top-18,peu,f5b3d7e,route-failed,-40.8,-968,8.0,0,,,runs/peu/route.rst
top-19,peu,7b9aeed,final,-19.2,-224,-8.2,0,0,160403,runs/peu/signoff.rst
top-20a,peu,702e109,cts-stopped,-64.9,,,,,,runs/peu/closure.rst
top-20b,peu,702e109,route-stopped,-23.5,,15.0,0,,,runs/peu/closure.rst
top-21,peu,5e54c6c,final,-0.05,-0.05,-17.1,0,,,runs/peu/closure.rst
top-22a,peu,aca7e35,eco-route-failed,5.5,,12.0,,4,,runs/peu/closure.rst
top-22b,peu,aca7e35,eco-stopped,5.5,,12.0,,,,runs/peu/closure.rst
top-22a-trial,peu,aca7e35,eco-trial-signoff,-43.1,-221.1,-4.7,,4,,runs/peu/closure.rst
top-22c,peu,aca7e35,eco-stopped-copy-driver,-151.3,,12.0,,,,runs/peu/closure.rst
top-22d,peu,f11d4a8,eco-stopped,5.5,,12.1,,,,runs/peu/closure.rst
top-22e,peu,7d817dc,eco-stopped,5.5,,12.1,,,,runs/peu/closure.rst
top-22f,peu,678dc4e,eco-stopped,5.5,,12.1,,,,runs/peu/closure.rst
top-22g,peu,7e468ad,eco-routed-signoff-fail,-19.2,-171.8,3.0,,0,,runs/peu/closure.rst
top-22h,peu,91d0d72,eco-incremental-stopped,4.6,,20.0,,,,runs/peu/closure.rst
top-22i,peu,80870a4,eco-stopped,-10.2,,20.0,,,,runs/peu/closure.rst
top-22j,peu,80870a4,eco-held-check-fail,-16.8,,-22.7,,0,,runs/peu/closure.rst
top-22k,peu,08b3e4b,eco-held-signoff-fail,-9.3,-82.8,-22.9,,0,,runs/peu/closure.rst
top-22m,peu,0038535,eco-held-signoff-fail,-4.7,-30.1,6.6,,0,,runs/peu/closure.rst
top-22n,peu,0038535,eco-stopped-no-setup-gain,-4.7,,5.4,,,,runs/peu/closure.rst
top-22o,peu,86f1ba8,eco2-held-check-fail,-20.6,,6.4,,396,,runs/peu/closure.rst
top-22p,peu,0038535,eco-incr-signoff-open,-6.7,-13.2,-14.4,,0,,runs/peu/closure.rst
top-22q,peu,f6de54d,eco-incr-signoff-fail-slew,-5.9,-9.8,4.8,,0,,runs/peu/closure.rst
top-23a,peu,7005006,eco2-stopped-slew-not-repaired,4.3,,6.8,,,,runs/peu/closure.rst
top-23b,peu,7005006,eco2-stopped-swapped-nets-lost-wires,4.3,,6.8,,,,runs/peu/closure.rst
top-23c,peu,6f76e14,eco2-incr-signoff-three-parts,3.9,0,5.1,,0,,runs/peu/closure.rst
top-23c,peu,6f76e14,eco2-incr-signoff-one-run-record,3.9,0,5.1,,0,,runs/peu/signoff.rst
flat-23c-stitched,peu,9027910,flat-timing-stitched,-44.2,-146.7,5.1,,,,runs/peu/closure.rst
top-23d,peu,1733b96,eco3-stopped-drt1231-then-end-of-pass,7.7,,5.1,,,,runs/peu/closure.rst
top-23e,peu,716120b,eco3-incr-signoff-one-run-record,9.0,0,4.6,,0,,runs/peu/signoff.rst
flat-23e,peu,716120b,flat-timing-stitched,8.9,0,4.6,,,,runs/peu/closure.rst
top-22q-rerun,peu,117e28c,eco-route-rerun-identical,-5.9,,4.8,,0,,runs/peu/closure.rst
top-23c-rerun,peu,117e28c,eco2-route-rerun-identical,3.9,,5.1,,0,,runs/peu/closure.rst
top-23e-rerun,peu,117e28c,eco3-route-rerun-identical,9.3,,4.6,,0,,runs/peu/closure.rst
top-24a,peu,4fe176f,eco4-edit-stopped-grt0703-setup-repair,-5.9,,,,,,runs/peu/closure.rst
top-24b,peu,4fe176f,eco4-stopped-in-route-chain-file-falling-edge,9.3,,6.1,,,,runs/peu/closure.rst
top-24c,peu,4fe176f,eco4-incr-signoff-one-run-record,6.0,0,4.8,,0,,runs/peu/signoff.rst
flat-24c,peu,4fe176f,flat-timing-stitched,6.0,0,4.8,,,,runs/peu/closure.rst
slice-26,peu_slice,d18d335,rebuild-new-machine-signoff-pass,63.6,0,11.3,,0,,runs/peu_slice/signoff.rst
peu-26-rtl,peu,64b9205,rtl-mend-bench-coverage-mutants,,,,,,,runs/peu/rtl_mend.rst
top-21-rebuild,peu,13785d1,base-rebuilt-new-machine-eco1-report-equal,-0.0,,-29.9,,,,runs/peu/closure.rst
top-22q-rebuild,peu,13785d1,eco-rebuilt-new-machine-closing-report-equal,-5.9,,4.8,,0,,runs/peu/closure.rst
top-27-trial,peu,a2f06ac,eco4-mend-edits-on-top-21-unrouted-equiv-rtl-gatesim-scan-pass,,,,,,,runs/peu/closure.rst
top-23c-rebuild,peu,13785d1,eco2-rebuilt-new-machine-one-try-closing-report-equal,3.9,,5.1,,0,,runs/peu/closure.rst
top-23e-rebuild,peu,13785d1,eco3-rebuilt-new-machine-closing-report-equal,9.3,,4.6,,0,,runs/peu/closure.rst
top-27a,peu,acba01e,eco4-mend-functional-eco-and-scan-routed-one-try-setup-miss,-64.9,,4.9,,0,,runs/peu/closure.rst
top-27,peu,40bb8ce,eco5-slvt-swaps-in-place-handoff,10.1,,4.9,,0,7601.9,runs/peu/closure.rst
peu-27,peu,40bb8ce,signoff-one-run-record-27-pass-levels-fail-goals-open,10.1,0,4.9,,0,7601.9,runs/peu/signoff.rst
slice-27,peu_slice,eb1f61f,signoff-on-current-gds-pass,63.6,0,11.3,,0,4368.1,runs/peu_slice/signoff.rst
peu-27-levels,peu,eb1f61f,levels-check-alone-after-slice-27-pass,,,,,,,runs/peu/signoff.rst
peu-27-bench,peu,992d8c6,bench-alone-idle-machine-57s-over-40s,,,,,,,README.md
peu-27b,peu,992d8c6,signoff-one-run-after-slice-27-open-goals-29-passed,10.1,0,4.9,,0,7601.9,runs/peu/signoff.rst
atpg-slice-27,peu_slice,85a1cbb,atpg-lockup-held-transparent-undetected-test-coverage-99.94,,,,,,,runs/peu_slice/atpg_excerpt.txt
atpg-top-27,peu,85a1cbb,atpg-lockup-held-transparent-undetected-test-coverage-99.94,,,,,,,runs/peu/atpg_27_excerpt.txt
chain-faults-slice-27,peu_slice,85a1cbb,chain-test-sample-100-of-51625-all-break-shift-lockups-40-of-40,,,,,,,runs/peu_slice/chain_faults_excerpt.txt
