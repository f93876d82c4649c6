# revision C (STALLS rule and STATUS.revision) in metal on release 1.3's final database
# Net names are release 1.3's, whose databases make rebuilds byte for byte.

set change_prefix revc

# candidate taps for the STALLS term, each with what it carries
set change_candidates {
    _23082_ {owed_some | any_message}
    _00304_ {~returns_waiting}
    _23083_ {tx_enable}
    _09177_ {~tx_enable}
    net2757 {stall_q}
    _00346_ {~stall_q}
    _13443_ {req_ge[1]}
    _13427_ {rsp_ge[1] | dh_ge[1]}
    _13490_ {ndr_ge[1] | drs_ge[1]}
    _00358_ {~owed_some}
    _01874_ {~req_queue_ge[1]}
    _01500_ {~req_credit_ge[1]}
    _01818_ {~rsp_queue_ge[1]}
    _01503_ {~rsp_credit_ge[1]}
    _01760_ {~ndr_queue_ge[1]}
    _01506_ {~ndr_credit_ge[1]}
    _01241_ {~drs_ge[1]}
    _01242_ {~dh_ge[1]}
}

# spares and their pins, with the nets that they take
# STALLS term: stall_q & tx_enable & (owed_some | any_message | returns_waiting), into the
# stall input of the event register's AND gate. STATUS bit 5: the read value ORed with the
# STATUS word decode, ahead of the read strobe's AND gate.
set change_spares {
    spare_9_0_inv0 {A _00304_ Y revc_returns_waiting}
    spare_9_0_nor0 {A _23082_ B revc_returns_waiting Y revc_nothing_sendable}
    spare_9_0_nand0 {A net2757 B _23083_ Y revc_stall_enabled_n}
    spare_9_0_nor1 {A revc_nothing_sendable B revc_stall_enabled_n Y revc_stall_counted}
    spare_9_0_buf {A revc_stall_counted Y revc_event_stall}
    spare_pclk1_0_inv0 {A _12375_ Y revc_read5_n}
    spare_pclk1_0_nand0 {A revc_read5_n B _11998_ Y revc_read5}
}

# existing pins moved to a new net
set change_moves {
    _60507_/B revc_event_stall
    _37214_/C revc_read5
}
