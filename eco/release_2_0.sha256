# Release 2.0's final layouts and the partition's views, from run 12 (equal to the release run of
# decf9f4). make check-release-2-0 compares the rebuilt base with them. A GDS carries the date of its
# writing, so the partition's GDS is compared by layer in the run record instead.
d68b4697dc9ad352728233177cab9eaf7bcebe56a59380117b8012e802a1090b  build/acq_top/final.def
d0b7f7c1e69f373964a3680c182a9d29da42c54623f5297c30933d7b474a3c12  build/acq_accum/final.def
98c1c955a0cb9e29239a61d0d1b923980440c16c36508b4c931340e1bf28b306  build/acq_accum/views/acq_accum.lef
affdb2324976984e94b89f96fea808165041e1b9bd4881231bbd7986e1779dba  build/acq_accum/views/acq_accum.v
09f58a24c19d5a9682a21b71272e988bd06b8694e516cff417167cd4e6152537  build/acq_accum/views/acq_accum_bist_fast.lib
806da72843e5c54b2cccdab096719a27a470fbba29dd662346b0da946fb18976  build/acq_accum/views/acq_accum_bist_slow.lib
31d1ff7ca4dccff49a9f75a6697297786cda8ab24baa3955014eebbf22b022f5  build/acq_accum/views/acq_accum_bist_typical.lib
36cfb73cc14ba94900d166e400a1e55a0f843e3a7aeb0e37bc9a9b95eac3ee09  build/acq_accum/views/acq_accum_fast.lib
ad94983f8d8cc31cbb92e2e6f5d6213c9b92f9fe98c743eb293a777285d4e171  build/acq_accum/views/acq_accum_scan_fast.lib
1ca62093d15b05954c58b79b173e9e23633e0024b9962ac9ac9d631ae2ee349e  build/acq_accum/views/acq_accum_scan_slow.lib
98e1b8981b9390ee1b77f45f18666e09d65dca281c8c624f219b94bc4cca2337  build/acq_accum/views/acq_accum_scan_typical.lib
c3546c18bcb2700da227873aeae10fc981788566d93de2fd9d89a5bd51af74ad  build/acq_accum/views/acq_accum_slow.lib
8368006e1d34951da417ab673ae7e1ce053c5ff99047e3a96fc9ba24016e8d81  build/acq_accum/views/acq_accum_typical.lib
374406da28f45e88535699113167ca9c8c484ff136382c9dde38fe1db60a2386  build/acq_accum/views/acq_accum_fast.spef
b0c80954cf0bb5ff154db0f1448e121173744b22ca3d4d209528434589361359  build/acq_accum/views/acq_accum_slow.spef
fb934ff5cbc5f123ab1cbcb69a2d3dc354b69edf3eb2530b64dcfb401c50a0cf  build/acq_accum/views/acq_accum_typical.spef
c3cfd5b4353b1a9d2683e30c035d61a0407d8b8f99a9f7da65417325f1f51283  build/acq_accum/views/acq_accum_bist.sdc
c3cfd5b4353b1a9d2683e30c035d61a0407d8b8f99a9f7da65417325f1f51283  build/acq_accum/views/acq_accum_func.sdc
6022022ac168abaf679e6fb518b411c9bfd9b8b8917d4d429f66b31c8268d9ad  build/acq_accum/views/acq_accum_scan.sdc
