# via resistance of the kit
# The platform's wire values give each via a tenth of the kit's resistance or
# less (2 ohms a cut against 20). Sign-off extracts with the kit's values, which
# more than doubled the slew at the end of some long nets, so the layout takes
# them too: in ohms for extraction, in kilohms for the estimates.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
