/pin("hn_req_valid")/,/^    }/{
    /timing_type : setup_rising;/,/^      }/{
        /"/s/-\{0,1\}[0-9][0-9.]*/2000.0/g
    }
}
