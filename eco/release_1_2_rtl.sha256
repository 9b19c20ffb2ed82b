59dd22ce9dc895cf62de99072623840d14d0095e09ecdc9e0db7c59922d8b172  rtl/clock_gate.sv
cc35bec0bbf6ef96a9e044da14b5a0251be5731da6902a7ef5381930c3c9de36  rtl/destage_lane.sv
10e09b849149b892dd8cc1c1fe321608bfbd95b14129cadd679d241aa45d24fe  rtl/destage_sorter.sv
6794b9567311dc96d122fdf6fcfc12c15ddb5804e488f421146188474f0760e0  rtl/destage_top.sv
841e9a70d0445a52a68df720f6a027613b4a5dd6795cfae1d062f30934e75328  rtl/lane_crc.sv
76a724431144b22a185afdef604f55071e813a0e8ebf33a53642a8b40ca9a178  rtl/lane_fifo.sv
636ac0e260bfb34ebdd1550bfc9c1a9b554c4b68ddb4eb8faa280f43865bf041  rtl/lane_flash_out.sv
1a930cfdaca498e099ac66621d140793c0eaf8c4733175214d964909915314c5  rtl/lane_ingress.sv
0cbc1a6efe907fd2d8a6b620907404b657b559663ff4043b8a251e4f666e77d2  rtl/lane_parity.sv
a7fd59adfae8c9241d52071dec5a08ef6dfb1c2af6be1e61c44d3d3eafffc303  rtl/lane_request.sv
f62c99350d8ad6ffce7838e28dfc9e090a317bb6e2622509c2a2ac75a362912b  rtl/lane_serializer.sv
997c55d0de0b7f3f8a500098420878f5daa3972124781300165220170e5b13c4  rtl/lane_stripe_queue.sv
e1ee34a829273dd1fd27737acbff3c25385b449b2172f5762153aed57cb22955  rtl/mbist_march.sv
982f1a683b8618276913523301e7e90339f13a49b56614db5501dad04ccfc322  rtl/metal_bit.sv
46ccff87965042172ac999de85661012b780ed636a7952c53ec6050a41a8077a  rtl/reset_sync.sv
7e18c633e98ffca86b3f793f8a4a0efd78717a56a3552b87184a9edb21c32d89  rtl/sort_dispatch.sv
8b9ee2715fe34b55b30e0a20692d0f9ce1f9883b5611a41103a324c58cb91c48  rtl/sort_fetch.sv
179ded5e0870a80412aa6bb34f49f2a2ce02e6a162448192e60bb5dac7144b2f  rtl/sort_merge.sv
40f5ac87331dc447fe7652df6093bdbdd769f7386dc33a5fb3b896bdb0d1106f  rtl/sort_merge_head.sv
d900a9f5bcc4545e4e8af0f73aafeee3fb082054c054ef0d90569801a4c1e6ac  rtl/sort_run8.sv
e7433ebcbba2930b86f6227066b2699e4fbf36e2f29c862500f9d5b02f931f73  rtl/sram_1p_256x32.sv
afcffd3699b1f13c75b8d5e67edc716a051807d810893bad487623eed5b1de92  rtl/sram_1p_256x48.sv
a1c21b8d38d55db7bd5f083fbe43bc4a2f1d50a2e2ec97dfa4873cdfa6f4956c  rtl/sram_2p_512x32.sv
ec277dd45f35a4cedf1d91ab6cf3eecbd9372ba47c819b8d7dddcc21b47a1fc8  rtl/sync_2ff.sv
a7b9f74887268c5b03448a4bbb8b487c174698b612cd54a46b6097739c327997  rtl/top_cmd_parser.sv
4ce7c6b0c0f7ab6dc6c723ff741f9a051ddb57e634e9b37ed98576e27b655583  rtl/top_log_stager.sv
9a9e3c5daa16cc7bf135e23ab7c07fef6bf42ca19a46f18821e7e9ee62cd2d1a  rtl/top_mbist_ctrl.sv
5ce7b116d27bd87c6244e3bcbf189a1058e28db8d5cd8b801f31a8f12a99d6e3  rtl/top_read_arbiter.sv
59ec8664da777f2b11ddfcdf893bd54eb34b9d8e6211087c8d21eadc1dff04cd  rtl/top_read_return.sv
75f82da2152f08fcaffc13f34a4c0024fc5cb212f6b788cbe3c5b0bbe0e721d3  rtl/top_tap.sv
cb4507573df108a56b734cee86b57bf14f507e1513486035490ad4a6e7be4681  rtl/top_trigger.sv
