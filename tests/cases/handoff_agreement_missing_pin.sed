/pin("sns_skip")/,/^    }$/d
