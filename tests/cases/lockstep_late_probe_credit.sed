s/^\(  logic        credit_return;\)$/\1\n  logic        credit_late;/
s/credit_return <= prb_tx_credit;/credit_late <= prb_tx_credit;\n      credit_return <= credit_late;/
