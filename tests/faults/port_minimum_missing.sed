# the front end's minimum input delay of issue_credit left out
/-min 7 \[get_ports issue_credit\]/d
