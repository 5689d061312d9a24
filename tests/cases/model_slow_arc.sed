/pin("hn_req_valid")/,/^    }/{
    /timing_type : setup_rising;/,/^      }/s/values("[-0-9.]*")/values("2000.0")/
}
